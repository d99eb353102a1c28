source flow/settings.tcl
set_thread_count $threads
read_db $build/spares.odb
source flow/libraries.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# memory clock gates
# Each memory's clock gate is taken off the clock before the tree is built and hung on an earlier branch after it, so that
# the memories' 50 ps of input hold is met by skew instead of delay cells.
set memory_pins {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend memory_pins $iterm
    set drivers {}
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      }
    }
    set gate [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate alone"
    }
    dict set memory_gates $inst $gate
  }
}
dict for {memory gate} $memory_gates {
  [$gate findITerm CLK] disconnect
}

# register tree
# The platform prices clock wires at 51 ohm per um; the tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memory branch
# The memory gates hang on a trunk of their own from the clock port, so that the memories' arrival does not depend on the
# load they put on the register tree. Each group of memories (lane 0, lane 1, weight sets) has a feed buffer at the centre
# of its clock pins, and each memory's gate stands beside its pins and drives them. Delay buffers in front of a feed bring
# the group's mean arrival to within half a stage of the registers' mean less the lead, and the feed's size then takes up
# what is left.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set db [ord::get_db]
proc location {iterm} {
  lrange [$iterm getAvgXY] 1 2
}
# mean of the early and late arrival at the slow corner, as the registers' mean is taken
proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}
proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $buffer
}

set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set root [add_buffer $clock_root_buffer memory_clock_root [$port_box xCenter] [expr {[$port_box yCenter] - [ord::microns_to_dbu 2]}] \
  [$port getNet]]
set trunk [[$root findITerm Y] getNet]

set groups {}
foreach iterm $memory_pins {
  set memory [$iterm getInst]
  lassign [location $iterm] x y
  set group [expr {[[$memory getMaster] getName] ne "fakeregfile_128x64" ? "weight" : $x < [ord::microns_to_dbu $die_width] / 2 ? "lane0" : "lane1"}]
  dict lappend groups $group $iterm
}
set feeds {}
dict for {group pins} $groups {
  set xs [lmap pin $pins { lindex [location $pin] 0 }]
  set ys [lmap pin $pins { lindex [location $pin] 1 }]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set feed [add_buffer $clock_root_buffer memory_clock_$group $cx $cy $trunk]
  set by_memory {}
  foreach pin $pins {
    dict lappend by_memory [$pin getInst] $pin
  }
  dict for {memory pins_of_memory} $by_memory {
    lassign [location [lindex $pins_of_memory 0]] x y
    set gate [dict get $memory_gates $memory]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [[$feed findITerm Y] getNet]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
  }
  dict set feeds $group [list $feed $cx $cy {}]
}

# the group's mean arrival less its aim, positive when early
proc lead_error {group} {
  global groups memory_clock_lead
  set pins [dict get $groups $group]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / [llength $pins]}]
  expr {[mean_clock_arrival core_clk slow] - $memory_clock_lead - $mean}
}
# a chain of delay buffers from the trunk to the feed, at the group's centre
proc set_delay {group count} {
  global feeds trunk memory_delay_buffer
  lassign [dict get $feeds $group] feed cx cy chain
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set input $trunk
  set chain {}
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [add_buffer $memory_delay_buffer "memory_clock_${group}_delay$stage" $cx $cy $input]
    lappend chain $buffer
    set input [[$buffer findITerm Y] getNet]
  }
  set feed_input [$feed findITerm A]
  $feed_input disconnect
  $feed_input connect $input
  dict set feeds $group [list $feed $cx $cy $chain]
}
estimate_parasitics -placement
set stage_delay {}
dict for {group entry} $feeds {
  set error [lead_error $group]
  set count 0
  while {$error > 0 && $count < 8} {
    set_delay $group [incr count]
    estimate_parasitics -placement
    set later [lead_error $group]
    if {abs($later) > abs($error)} {
      set_delay $group [incr count -1]
      break
    }
    set error $later
  }
  set feed [lindex $entry 0]
  set best [[$feed getMaster] getName]
  foreach master $memory_feed_buffers {
    $feed swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set trial [lead_error $group]
    if {abs($trial) < abs($error)} {
      set error $trial
      set best $master
    }
  }
  $feed swapMaster [$db findMaster $best]
  puts [format "memory clock %s: %d delay buffers, feed %s, %.1f ps from the lead" $group $count $best $error]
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
set register_mean [mean_clock_arrival core_clk slow]
set leads [lmap iterm $memory_pins { expr {$register_mean - [arrival $iterm]} }]
set summary [open $reports/cts_summary.txt w]
puts $summary [format "register mean latency %.1f ps, memory clock pins %.1f to %.1f ps before it" $register_mean \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
close $summary
report_clock_skew >> $reports/cts_summary.txt
report_worst_slack -max -digits 1 >> $reports/cts_summary.txt
report_worst_slack -min -digits 1 >> $reports/cts_summary.txt
report_tns -max -digits 1 >> $reports/cts_summary.txt
report_tns -min -digits 1 >> $reports/cts_summary.txt
report_design_area >> $reports/cts_summary.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.txt
