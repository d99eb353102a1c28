set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds; the memories come last because the first library sets the units
foreach vt {L R SL} {
  foreach group {AO_${vt}VT INVBUF_${vt}VT OA_${vt}VT SIMPLE_${vt}VT} {
    read_liberty [glob $libs/asap7sc7p5t_[subst $group]_SS_nldm_*.lib.gz]
  }
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $libs/$macro.lib
}

# cells the layout does not want
# Every flip-flop must have a scan twin with the same pins (DFFHQNx1 to x3 become SDFHx1 to x3), so the flip-flops
# with a true output or an asynchronous set and reset are barred, with the scan cells themselves and the latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* SDF* DHL* DLL*}

# registers as written, for the register-level checks and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set parameters {}
foreach setting $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $setting
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)
# SLVT is held to under a third of the cells by its leakage price
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the stages guide the equivalence check and leave the netlist as it is
set stages [file rootname $::env(SYNTH_NETLIST)]_stages
file delete -force $stages
synthesize -effort high -stages $stages {*}$::env(SYNTH_ARGS)

report_results > $::env(SYNTH_REPORTS)/results.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
report_cell_usage > $::env(SYNTH_REPORTS)/cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
write_netlist $::env(SYNTH_NETLIST)
