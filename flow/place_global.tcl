source flow/settings.tcl
set_thread_count $threads
read_db $build/scan_replace.odb
source flow/libraries.tcl
source flow/constraints.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

write_db $build/place_global.odb
write_def $build/place_global.def
