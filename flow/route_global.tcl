source flow/settings.tcl
set_thread_count $threads
read_db $build/cts.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
set reports $build/reports

# global route
file delete $reports/route_congestion.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on global-route wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement

# overflow
# The congestion report lists each gcell edge that is still short of tracks, and is written only if one is. The stage
# stops on overflow, before its database is written, so that detailed routing never starts from it.
set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
  set overflow [regexp -all -line {^violation type} [read [open $reports/route_congestion.rpt]]]
}
set summary [open $reports/route_global_summary.txt w]
puts $summary "overflow $overflow"
foreach corner {slow fast} {
  puts $summary [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
report_design_area >> $reports/route_global_summary.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_global_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_global_hold.txt
if {$overflow > 0} {
  error "global route left overflow on $overflow gcell edges, see $reports/route_congestion.rpt"
}

write_db $build/route_global.odb
write_def $build/route_global.def
