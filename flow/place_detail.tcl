source flow/settings.tcl
set_thread_count $threads
read_db $build/scan_stitch.odb
source flow/libraries.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
repair_design

detailed_placement
optimize_mirroring
check_placement

write_db $build/place_detail.odb
write_def $build/place_detail.def
