source flow/settings.tcl
set_thread_count $threads
read_db $build/place_detail.odb
source flow/libraries.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# setup repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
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

write_db $build/place_repair.odb
write_def $build/place_repair.def

# congestion
# A trial global route on the placed design, not kept in the checkpoint, gives the overflow that judges the placement.
global_route -allow_congestion -verbose -congestion_report_file $reports/placed_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/placed_summary.txt
