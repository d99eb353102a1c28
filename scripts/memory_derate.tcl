# The weight memories' read arc at the slow corner, with the level's constraints and again with their derate taken
# back to 1.0: the ratio of the two is the derate that sign-off applies to them.
source flow/settings.tcl
set_thread_count $threads
read_db $build/final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(DERATE_SDC)
read_spef -corner slow $build/final.slow.spef
read_spef -corner fast $build/final.fast.spef
set_propagated_clock [all_clocks]
set master $::env(DERATE_MEMORY)

proc arc_delay {pin} {
  with_output_to_variable text { report_checks -path_delay max -corner slow -through $pin -digits 3 }
  if {![regexp -line {^\s*([0-9.]+)\s+[0-9.]+ [v^] (\S+)/rd_out\[[0-9]+\] \(} $text -> delay]} {
    error "no read arc through $pin in the report:\n$text"
  }
  return $delay
}

set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $master} { lappend memories [$inst getName] }
}
if {![llength $memories]} { error "no instance of $master" }

set output [open $::env(DERATE_OUTPUT) w]
puts $output "memory read arc at the slow corner, late derate from the constraints against 1.0"
set status pass
foreach memory [lsort $memories] {
  set pin [get_pins "$memory/rd_out\[0\]"]
  set derated [arc_delay $pin]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$master]
  set plain [arc_delay $pin]
  read_sdc $::env(DERATE_SDC)
  set ratio [expr {$derated / $plain}]
  if {abs($ratio - 1.10) > 0.005} { set status FAIL }
  puts $output [format "%-40s %8.3f ps %8.3f ps  derate %.3f" "$memory/rd_out\[0\]" $derated $plain $ratio]
}
puts $output "DERATE $status: every $master read arc at 1.10 of its delay without derate"
close $output
