source flow/settings.tcl
set_thread_count $threads
read_db $build/route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set reports $build/reports

# timing on extracted wires
define_process_corner -ext_model_index 0 rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set line "routed"
foreach corner {slow fast} {
  append line [format ", %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $line

# the change's own paths, into and out of each used spare
set channel [open $reports/eco_spares.tsv]
gets $channel
set spares {}
while {[gets $channel row] >= 0} {
  lappend spares [lindex [split $row \t] 1]
}
close $channel
set paths [open $reports/eco_paths.txt w]
puts $paths "spare\tsetup_slow_ps\thold_fast_ps"
foreach spare $spares {
  set pins [get_pins -of_objects [get_cells $spare]]
  set setup [lmap pin $pins { get_property $pin slack_max }]
  set hold [lmap pin $pins { get_property $pin slack_min }]
  puts $paths [format "%s\t%.1f\t%.1f" $spare [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
close $paths
report_checks -path_delay min -through [get_pins {spare_*_flop/D}] -corner fast -group_path_count 4 -digits 1 \
  -fields {slew cap fanout} > $reports/eco_flop_hold.txt
report_checks -path_delay max -through [get_pins {spare_*_flop/D}] -corner slow -group_path_count 4 -digits 1 \
  -fields {slew cap fanout} > $reports/eco_flop_setup.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_hold.txt

# supplies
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
