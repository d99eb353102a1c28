# counter clear network: worst setup slack and largest fanout at the slow corner
source flow/settings.tcl
set_thread_count $threads
read_db $build/final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set spef $build/final.slow.spef
read_spef -corner slow $spef

# the clear, its trunk and the counters' branches
set nets [get_nets {counter_clear counter_clear_trunk counter_clear_n_*}]
if {[llength $nets] != 10} {
  error "the clear network has [llength $nets] nets, not 10"
}
set largest 0
set largest_net ""
foreach net $nets {
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$fanout > $largest} {
    set largest $fanout
    set largest_net [get_full_name $net]
  }
}
set sinks [llength [get_pins -of_objects [get_nets counter_clear_n_*] -filter "direction == input"]]

# worst path through the trunk, from each clock
set report [open $build/reports/networks_clear.txt w]
puts $report "stage final, slow corner, extracted parasitics ($spef)"
foreach clock {core_clk cfg_clk} {
  set path [find_timing_paths -from [get_clocks $clock] -through [get_nets counter_clear_trunk] -path_delay max \
    -corner slow]
  if {![llength $path]} {
    error "no timed path from $clock through the clear"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "clear     from %-8s worst setup slack %8.1f ps (%s to %s)" $clock \
    [get_property $path slack] $start $end]
}
puts $report [format "clear     %d counter bits, largest fanout %d (%s)" $sinks $largest $largest_net]
close $report
