source flow/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)
set library_corners [list $corner [dict get {slow SS fast FF} $corner]]
read_db $build/final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.$corner.spef

switch [file extension $output] {
  .lib { write_timing_model -corner $corner -library_name [file rootname [file tail $output]] -cell_name $handoff_cell $output }
  .sdc { write_sdc $output }
  .lef { write_abstract_lef -bloat_occupied_layers $output }
}
