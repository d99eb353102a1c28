source flow/settings.tcl
set_thread_count $threads
read_db $build/place_detail.odb
source flow/libraries.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# setup repair at both corners on placement wires
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# again on global routes
# The long nets (the pass-through bus, memory read data, broadcast enables) come out slower on their routes than the
# placement estimate shows, so the repair is repeated on the wires of a global route, which follows the changes.
global_route -allow_congestion -verbose -congestion_report_file $build/reports/placed_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement

write_db $build/place_repair.odb
write_def $build/place_repair.def

# reports
set reports $build/reports
file delete $reports/placed_summary.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/placed_hold.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end >> $reports/placed_summary.txt
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end >> $reports/placed_summary.txt
}
report_worst_slack -max -digits 1 >> $reports/placed_summary.txt
report_worst_slack -min -digits 1 >> $reports/placed_summary.txt
report_tns -max -digits 1 >> $reports/placed_summary.txt
report_tns -min -digits 1 >> $reports/placed_summary.txt
report_design_area >> $reports/placed_summary.txt
