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

set reports [expr {[info exists ::env(NETWORK_REPORTS)] ? $::env(NETWORK_REPORTS) : "$build/reports"}]
file delete $reports/networks_${stage}_paths.txt
set report [open $reports/networks_$stage.txt w]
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
  report_checks -from [get_cells $worst_register] -path_delay max -fields {fanout cap slew} -digits 1 >> $reports/networks_${stage}_paths.txt
}

# memory clock enables
# Each memory's enable register is reached from the stall registers in one cycle and drives its gate's enable pin.
set stalls [get_cells -hierarchical *stall_q* -filter "is_sequential == 1"]
# The enable registers' names and count, and the memories, each with a gate of its own, come from the level's make
# include.
set enable_count $::env(MEMORY_ENABLE_COUNT)
set enables [get_cells -quiet -hierarchical $::env(MEMORY_ENABLE_REGISTERS) -filter "is_sequential == 1"]
if {[llength $enables] != $enable_count} {
  error "found [llength $enables] memory enable registers, expected $enable_count"
}
set memory_count 0
foreach entry $::env(MEMORY_COUNTS) {
  if {![regexp {^\w+:(\d+)$} $entry -> count]} {
    error "unread memory count: $entry"
  }
  incr memory_count $count
}
set gates [get_cells -quiet -hierarchical *g_memory.u_icg]
if {[llength $gates] != $memory_count} {
  error "found [llength $gates] memory clock gates, expected $memory_count"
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
report_checks -to $enables -path_delay max -fields {fanout cap slew} -digits 1 >> $reports/networks_${stage}_paths.txt
report_checks -through $gate_pins -path_delay max -fields {fanout cap slew} -digits 1 >> $reports/networks_${stage}_paths.txt

# broadcast word enable
# Each copy of the word register's enable loads its own share of the word's flip-flops, and reaches no other.
if {$::env(BROADCAST_ENABLE) ne ""} {
  lassign [split $::env(BROADCAST_ENABLE) :] enable_name copies
  lassign [split $::env(BROADCAST_WORD) :] word_name word_bits
  set copy_registers [lsort -dictionary [lmap cell [get_cells -quiet -hierarchical $enable_name* -filter "is_sequential == 1"] {
    get_full_name $cell
  }]]
  if {[llength $copy_registers] != $copies} {
    error "found [llength $copy_registers] $enable_name registers, expected $copies"
  }
  set share [expr {$word_bits / $copies}]
  set loaded {}
  set worst_slack 1e9
  set worst_register ""
  set lines {}
  foreach register $copy_registers {
    set cell [get_cells $register]
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set fanout [leaf_loads $out]
    set word_registers {}
    foreach pin [get_fanout -from $out -endpoints_only] {
      set name [get_full_name $pin]
      if {[string match $word_name* $name] && [string match */D $name]} {
        lappend word_registers [string range $name 0 end-2]
      }
    }
    set word_registers [lsort -unique $word_registers]
    if {[llength $word_registers] != $share} {
      error "$register loads [llength $word_registers] of the $word_name flip-flops, expected $share"
    }
    lappend loaded {*}$word_registers
    set slack 1e9
    foreach path [find_timing_paths -from $cell -path_delay max -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_register $register
    }
    lappend lines [format "%-9s %s: %d of the %d %s flip-flops, fanout %d, worst setup slack %.1f ps" enable $register \
      [llength $word_registers] $word_bits $word_name $fanout $slack]
  }
  if {[llength [lsort -unique $loaded]] != $word_bits} {
    error "the $enable_name copies load [llength [lsort -unique $loaded]] distinct $word_name flip-flops, expected $word_bits"
  }
  puts $report [format "%-9s registers %5d  worst setup slack %8.1f ps (%s)" enable $copies $worst_slack $worst_register]
  puts $report [join $lines \n]
  report_checks -from [get_cells $worst_register] -path_delay max -fields {fanout cap slew} -digits 1 \
    >> $reports/networks_${stage}_paths.txt
}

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
report_checks -from $held -to $counters -path_delay max -fields {fanout cap slew} -digits 1 >> $reports/networks_${stage}_paths.txt
close $report
puts [exec cat $reports/networks_$stage.txt]
