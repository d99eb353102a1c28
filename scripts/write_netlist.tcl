# netlist of a saved stage, for simulation and equivalence
source flow/settings.tcl
read_db $build/$::env(NETLIST_STAGE).odb
source flow/libraries.tcl
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$::env(NETLIST_STAGE).v
