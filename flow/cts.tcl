source flow/settings.tcl
set_thread_count $threads
read_db $build/place_repair.odb
source flow/libraries.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# memory clock pins
# They are taken off the clock before the tree is built and hung on an earlier branch after it, so that the memories'
# 50 ps of input hold is met by skew instead of delay cells.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend memory_pins $iterm
      $iterm disconnect
    }
  }
}

# register tree
# The platform prices clock wires at 51 ohm per um; the tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memory branch
# Each group of memories (lane 0, lane 1, weight sets) has a buffer at its centre, fed from the clock port or the ungated
# tree, and each memory a buffer beside its pins. The group's feed is the net that brings the memories' mean arrival
# nearest the registers' mean less the lead; it is chosen again after each measurement.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set register_mean [mean_clock_arrival core_clk slow]
proc clock_port {net} {
  while {1} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}
proc arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}
proc location {iterm} {
  lrange [$iterm getAvgXY] 1 2
}
set port [$block findBTerm core_clk]
set root_input [lindex [[$port getNet] getITerms] 0]
set port_box [$port getBBox]
set taps [list [list [$port getNet] [arrival $root_input] [$port_box xCenter] [$port_box yCenter]]]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [clock_port $net] ne "core_clk"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend taps [list $net [arrival $iterm] {*}[location $iterm]] }
  }
}

set groups {}
foreach iterm $memory_pins {
  set memory [$iterm getInst]
  lassign [location $iterm] x y
  set group [expr {[[$memory getMaster] getName] ne "fakeregfile_128x64" ? "weight" : $x < [ord::microns_to_dbu $die_width] / 2 ? "lane0" : "lane1"}]
  dict lappend groups $group $iterm
}
set db [ord::get_db]
set feeds {}
dict for {group pins} $groups {
  set xs [lmap pin $pins { lindex [location $pin] 0 }]
  set ys [lmap pin $pins { lindex [location $pin] 1 }]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set feed [odb::dbInst_create $block [$db findMaster $clock_root_buffer] "memory_clock_$group"]
  $feed setLocation $cx $cy
  $feed setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block "memory_clock_$group"]
  $trunk setSigType CLOCK
  [$feed findITerm Y] connect $trunk
  set by_memory {}
  foreach pin $pins {
    dict lappend by_memory [$pin getInst] $pin
  }
  dict for {memory memory_pins_of} $by_memory {
    lassign [location [lindex $memory_pins_of 0]] x y
    set buffer [odb::dbInst_create $block [$db findMaster $memory_clock_buffer] "[$memory getName].clock_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk
    set branch [odb::dbNet_create $block "[$memory getName].clock"]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    foreach pin $memory_pins_of {
      $pin connect $branch
    }
  }
  dict set feeds $group [list $feed $cx $cy 70 {} 1e9]
}
# A tap is judged by its own arrival, the delay behind it measured in the last round, and 1 ps for each 10 um from the
# group; the best tap seen is kept.
proc choose_tap {cx cy delay} {
  global taps register_mean memory_clock_lead
  set aim [expr {$register_mean - $memory_clock_lead}]
  set best ""
  set best_cost 1e18
  foreach tap $taps {
    lassign $tap net arrival x y
    set cost [expr {abs($arrival + $delay - $aim) + (abs($x - $cx) + abs($y - $cy)) / 10000.0}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}
proc feed_from {feed tap} {
  set input [$feed findITerm A]
  $input disconnect
  $input connect [lindex $tap 0]
}
for {set round 0} {$round < 4} {incr round} {
  dict for {group entry} $feeds {
    lassign $entry feed cx cy delay kept kept_error
    dict set chosen $group [choose_tap $cx $cy $delay]
    feed_from $feed [dict get $chosen $group]
  }
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival core_clk slow]
  dict for {group entry} $feeds {
    lassign $entry feed cx cy delay kept kept_error
    set tap [dict get $chosen $group]
    set pins [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / [llength $pins]}]
    set error [expr {$register_mean - $memory_clock_lead - $mean}]
    puts [format "memory clock %s, round %d: %s, mean arrival %.1f ps against %.1f ps at the registers" $group $round \
      [[lindex $tap 0] getName] $mean $register_mean]
    if {abs($error) < abs($kept_error)} {
      set kept $tap
      set kept_error $error
    }
    dict set feeds $group [list $feed $cx $cy [expr {$mean - [lindex $tap 1]}] $kept $kept_error]
  }
}
dict for {group entry} $feeds {
  lassign $entry feed cx cy delay kept kept_error
  feed_from $feed $kept
}
global_connect
detailed_placement

# timing after the tree
# The constraints are read again now that the tree is built, so the port budgets count from the registers' mean arrival.
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold
detailed_placement
check_placement

write_db $build/cts.odb
write_def $build/cts.def

# reports
set reports $build/reports
set memory_arrivals {}
foreach iterm $memory_pins {
  lappend memory_arrivals [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
set summary [open $reports/cts_summary.txt w]
puts $summary [format "register mean latency %.1f ps, memory clock pins %.1f to %.1f ps" [mean_clock_arrival core_clk slow] \
  [tcl::mathfunc::min {*}$memory_arrivals] [tcl::mathfunc::max {*}$memory_arrivals]]
close $summary
report_clock_skew >> $reports/cts_summary.txt
report_worst_slack -max -digits 1 >> $reports/cts_summary.txt
report_worst_slack -min -digits 1 >> $reports/cts_summary.txt
report_tns -max -digits 1 >> $reports/cts_summary.txt
report_tns -min -digits 1 >> $reports/cts_summary.txt
report_design_area >> $reports/cts_summary.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.txt
