source flow/settings.tcl
set_thread_count $threads
read_db $build/eco.odb
set reports $build/reports

# fillers
filler_placement $filler_cells
global_connect
check_placement

# supplies
# With every row filled, a rail cut off from the straps shows as cells that are cut off, so the stage stops on it.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/final.odb
write_def $build/final.def

# figures for the flow's gate
# Overflow is the global route's; the router's markers and antennas are those left by the last routing stage.
proc figure {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$name (\\d+)\$" $text -> value]} { error "$file has no figure $name" }
  return $value
}
set metrics [open $reports/route_metrics.txt w]
puts $metrics "METRIC overflow [figure $reports/route_global_summary.txt overflow]"
puts $metrics "METRIC router_drc [figure $reports/eco_summary.txt router_drc]"
puts $metrics "METRIC antenna [figure $reports/eco_summary.txt antenna]"
close $metrics
