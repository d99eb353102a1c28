source flow/settings.tcl
set_thread_count $threads
read_db $build/edit.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# detailed route of the nets that the edit left without wires
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco_route_drc.rpt -verbose 1
set antennas [check_antennas]

write_db $build/route.odb

set summary [open $reports/eco_route.txt w]
puts $summary "router_drc [detailed_route_num_drvs]"
puts $summary "antenna $antennas"
close $summary
