source flow/settings.tcl
set_thread_count $threads
read_db $build/route_detail.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top
set reports $build/reports

# timing on extracted wires
define_process_corner -ext_model_index 0 rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
proc slack_line {label} {
  set line $label
  foreach corner {slow fast} {
    append line [format ", %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return $line
}
set before [slack_line routed]
puts $before

# clock wires
# The clock nets keep their routed wires through the repair, so that the tree's figures after routing stand. Each clock
# net's wire is read as its sequence of shapes before and after, and the stage stops if one of them differs.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set shape $code
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                    $::odb::dbWireDecoder_VWIRE]} {
      lappend shape [[$decoder getLayer] getName]
    } elseif {$code == $::odb::dbWireDecoder_POINT} {
      lappend shape {*}[$decoder getPoint]
    } elseif {$code == $::odb::dbWireDecoder_POINT_EXT} {
      lappend shape {*}[$decoder getPoint_ext]
    } elseif {$code == $::odb::dbWireDecoder_VIA} {
      lappend shape [[$decoder getVia] getName]
    } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
      lappend shape [[$decoder getTechVia] getName]
    } elseif {$code == $::odb::dbWireDecoder_RECT} {
      lappend shape {*}[$decoder getRect]
    }
    lappend shapes $shape
  }
  return $shapes
}
proc clock_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  }
  return $wires
}
set clock_wires [clock_wires]

# repair round
# Only endpoints that miss on the extracted wires, or hold within the margin, are repaired. The cells that the repair
# adds or resizes are placed among the routed ones, their nets are routed again from what is left of their wires, and
# the routes are extracted once more.
set rounds 0
while {$rounds < $eco_rounds && ([worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin)} {
  incr rounds
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco_drc.rpt -verbose 1
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts [slack_line "round $rounds"]
}
set changed {}
dict for {name shapes} [clock_wires] {
  if {![dict exists $clock_wires $name] || [dict get $clock_wires $name] ne $shapes} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "the repair changed the wires of [llength $changed] clock nets: [lrange $changed 0 9]"
}
set antennas [check_antennas]
check_placement

write_db $build/eco.odb
write_def $build/eco.def

# reports
if {$rounds} {
  set markers [detailed_route_num_drvs]
} else {
  regexp -line {^router_drc (\d+)$} [read [open $reports/route_detail_summary.txt]] -> markers
}
set summary [open $reports/eco_summary.txt w]
puts $summary "rounds $rounds"
puts $summary "clock nets with unchanged wires [dict size $clock_wires]"
puts $summary "router_drc $markers"
puts $summary "antenna $antennas"
puts $summary $before
puts $summary [slack_line final]
close $summary
report_design_area >> $reports/eco_summary.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_hold.txt
