# the flow's own gate for CI: constraints, placement, supplies, routing and slack of one saved stage
source flow/settings.tcl
set_thread_count $threads
set stage $::env(CHECK_STAGE)
read_db $build/$stage.odb
source flow/libraries.tcl

# port budgets count from the tree's mean arrival once it is built
set built [regexp {^(cts|route|final|eco)} $stage]
if {$built} {
  set ::clock_tree_built 1
}
source flow/constraints.tcl

# constraints
puts "CHECK begin check_setup"
check_setup -verbose
puts "CHECK end check_setup"

# inputs that the constraints bound by set_max_delay alone, and the endpoints they reach
# The level's functional constraints are named by make, since a level may read a copy of constraints/func.sdc.
set channel [open $::env(CHECK_SDC)]
set text [read $channel]
close $channel
foreach {match port} [regexp -all -inline {set_max_delay[^\n]*-from \[get_ports ([^\]]+)\]} $text] {
  puts "BOUND port $port"
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
    puts "BOUND endpoint [get_full_name $pin]"
  }
}

# input ports that drive nothing, which the timer lists as unconstrained endpoints
foreach port [get_ports -quiet * -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    puts "UNREAD port [get_full_name $port]"
  }
}

# placement and macros
set illegal [catch {check_placement -verbose} message]
puts "METRIC placement_illegal $illegal"
if {$illegal} { puts "CHECK placement $message" }

# supplies, once the cells sit on their rows
foreach net [expr {[regexp {^(place_detail|place_repair|cts|route|final|eco)} $stage] ? {VDD VSS} : {}}] {
  set open [catch {check_power_grid -net $net} message]
  puts "METRIC supply_open_$net $open"
  if {$open} { puts "CHECK supply $net $message" }
}

# utilization
# Standard-cell area, taps included and fillers left out, over the area of the placement rows, with and without the
# spare cells.
set block [ord::get_db_block]
set rows_area 0
foreach row [$block getRows] {
  set site [$row getSite]
  set rows_area [expr {$rows_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
set cell_area 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "METRIC utilization_pct %.2f" [expr {100 * ($cell_area + $spare_area) / $rows_area}]]
puts [format "METRIC utilization_without_spares_pct %.2f" [expr {100 * $cell_area / $rows_area}]]

# routing
set unrouted 0
set routed_stage [regexp {^(route|final|eco)} $stage]
if {$routed_stage} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
}
puts "METRIC routed_stage $routed_stage"
puts "METRIC unrouted_nets $unrouted"

# slack
if {$built} {
  set_propagated_clock [all_clocks]
  puts "METRIC clock_tree built"
} else {
  puts "METRIC clock_tree ideal"
}
set spef $build/$stage.slow.spef
if {$routed_stage && [file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $build/$stage.fast.spef
  puts "METRIC parasitics extracted"
} elseif {$routed_stage} {
  estimate_parasitics -global_routing
  puts "METRIC parasitics global_route"
} else {
  estimate_parasitics -placement
  puts "METRIC parasitics placement"
}
foreach corner {slow fast} {
  puts [format "METRIC setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts [format "METRIC hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts [format "METRIC setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts [format "METRIC hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
puts "CHECK done"
