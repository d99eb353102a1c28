source flow/settings.tcl
set_thread_count $threads
read_db $build/route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set reports $build/reports

# timing on extracted wires
# The cells of the edit were sized from the paths of a first trial, so the stage only checks that nothing is missed.
define_process_corner -ext_model_index 0 rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set line "routed"
set missed 0
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  append line [format ", %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner $setup \
    [total_negative_slack -max -corner $corner] $hold [total_negative_slack -min -corner $corner]]
  if {$setup < 0 || $hold < 0} { set missed 1 }
}
puts $line
report_checks -path_delay max -through [get_nets counter_clear_trunk] -corner slow -digits 1 -fields {slew cap fanout} \
  > $reports/eco_clear_setup.txt
report_checks -path_delay min -through [get_nets counter_clear_trunk] -corner fast -digits 1 -fields {slew cap fanout} \
  > $reports/eco_clear_hold.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_hold.txt
if {$missed} { error "the ECO misses timing: $line" }

# fillers
# The edit took exactly the fillers' sites, so this adds a filler only where a gap was left.
filler_placement $filler_cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/final.odb
write_def $build/final.def

# figures for the flow's gate
proc figure {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$name (\\d+)\$" $text -> value]} { error "$file has no figure $name" }
  return $value
}
set metrics [open $reports/route_metrics.txt w]
puts $metrics "METRIC overflow [figure $reports/eco_edit.txt overflow]"
puts $metrics "METRIC router_drc [figure $reports/eco_route.txt router_drc]"
puts $metrics "METRIC antenna [figure $reports/eco_route.txt antenna]"
close $metrics
set summary [open $reports/eco_final.txt w]
puts $summary $line
close $summary
