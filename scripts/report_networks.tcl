# stall network, broadcast operands, memory enables and counter clear: worst setup slack and fanout at the slow corner
source flow/settings.tcl
set_thread_count $threads
set stage $::env(NETWORK_STAGE)
read_db $build/$stage.odb
source flow/libraries.tcl

# port budgets count from the tree's mean arrival once it is built
set built [regexp {^(cts|route|final|eco)} $stage]
if {$built} {
  set ::clock_tree_built 1
}
source flow/constraints.tcl
if {$built} {
  set_propagated_clock [all_clocks]
}

# parasitics
# A routed stage is read with its extracted parasitics; anything earlier is only an estimate and says so.
set spef $build/$stage.slow.spef
if {[file exists $spef]} {
  read_spef -corner slow $spef
  set source "extracted parasitics ($spef)"
} elseif {[string match route* $stage] || [string match final* $stage]} {
  error "no extracted parasitics for the routed stage $stage"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# leaf loads of a register output, through repeaters
proc leaf_loads {pin} {
  set loads 0
  set pending [list [get_nets -of_objects $pin]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pending [get_nets -of_objects $out]
        }
      } else {
        incr loads
      }
    }
  }
  return $loads
}

file delete $build/reports/networks_${stage}_paths.txt
set report [open $build/reports/networks_$stage.txt w]
puts $report "stage $stage, slow corner, $source"
foreach {group pattern} {stall *stall_q* broadcast *bcast_*} {
  set registers [get_cells -hierarchical $pattern -filter "is_sequential == 1"]
  if {![llength $registers]} {
    error "no register matches $pattern"
  }
  set worst_slack 1e9
  set worst_register ""
  set largest 0
  set largest_register ""
  foreach register $registers {
    foreach out [get_pins -of_objects $register -filter "direction == output"] {
      if {[get_nets -of_objects $out] eq ""} continue
      set fanout [leaf_loads $out]
      if {$fanout > $largest} {
        set largest $fanout
        set largest_register [get_full_name $register]
      }
    }
    set paths [find_timing_paths -from $register -path_delay max -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_register [get_full_name $register]
      }
    }
  }
  if {$worst_register eq ""} {
    error "no timed path starts at the $group registers"
  }
  puts $report [format "%-9s registers %5d  worst setup slack %8.1f ps (%s)  largest fanout %4d (%s)" \
    $group [llength $registers] $worst_slack $worst_register $largest $largest_register]
  report_checks -from [get_cells $worst_register] -path_delay max -fields {fanout cap slew} -digits 1 >> $build/reports/networks_${stage}_paths.txt
}

# memory clock enables
# Each memory's enable register is reached from the stall registers in one cycle and drives its gate's enable pin.
set stalls [get_cells -hierarchical *stall_q* -filter "is_sequential == 1"]
set enables [get_cells -hierarchical {*memory_enable_q* *enable_a_q* *enable_b_q*} -filter "is_sequential == 1"]
if {[llength $enables] != 20} {
  error "found [llength $enables] memory enable registers, expected 20"
}
set gates [get_cells -hierarchical *g_memory.u_icg]
if {[llength $gates] != 20} {
  error "found [llength $gates] memory clock gates, expected 20"
}
set gate_pins [lmap gate $gates { get_pins "[get_full_name $gate]/ENA" }]
proc worst_path {args} {
  set worst 1e9
  set name ""
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_property $path slack] < $worst} {
      set worst [get_property $path slack]
      set name "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  if {$name eq ""} {
    error "no timed path for $args"
  }
  return [list $worst $name]
}
lassign [worst_path -from $stalls -to $enables] slack path
puts $report [format "%-9s registers %5d  worst setup slack %8.1f ps from a stall (%s)" gates [llength $enables] $slack $path]
lassign [worst_path -to $enables] slack path
puts $report [format "%-9s worst setup slack into an enable register %8.1f ps (%s)" gates $slack $path]
lassign [worst_path -through $gate_pins] slack path
puts $report [format "%-9s worst setup slack at a gate's enable %8.1f ps on %d gate pins (%s)" gates $slack [llength $gate_pins] $path]
report_checks -to $enables -path_delay max -fields {fanout cap slew} -digits 1 >> $build/reports/networks_${stage}_paths.txt
report_checks -through $gate_pins -path_delay max -fields {fanout cap slew} -digits 1 >> $build/reports/networks_${stage}_paths.txt

# counter clear
# The write to COUNTER_CLEAR is decoded from the held registers and the core side's execute condition into the
# synchronous clear of the eight event counters, so the held registers reach every counter bit.
set counters [get_cells -hierarchical {*noset_count_q* *frame_count_q* *stray_count_q* *slot_count_q* *short_count_q*
  *long_count_q* *cnt_outlier* *cnt_update*} -filter "is_sequential == 1"]
if {[llength $counters] != 128} {
  error "found [llength $counters] counter registers, expected 128"
}
set held [get_cells -hierarchical {*held_addr_q* *held_write_q* *held_wdata_q*} -filter "is_sequential == 1"]
if {![llength $held]} {
  error "no held register of the register port"
}
lassign [worst_path -from $held -to $counters] slack path
puts $report [format "%-9s registers %5d  worst setup slack %8.1f ps from a held register (%s)" clear [llength $counters] \
  $slack $path]
lassign [worst_path -from [get_clocks core_clk] -to $counters] slack path
puts $report [format "%-9s worst setup slack from core_clk into a counter %8.1f ps (%s)" clear $slack $path]
report_checks -from $held -to $counters -path_delay max -fields {fanout cap slew} -digits 1 >> $build/reports/networks_${stage}_paths.txt
close $report
puts [exec cat $build/reports/networks_$stage.txt]
