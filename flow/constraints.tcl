read_sdc constraints/func.sdc
# The shift enable is left free while the layout is built, so that the scan paths get their hold repair in the
# functional mode too; sign-off holds it by the case analysis of each mode.
unset_case_analysis [get_ports scan_en]
# Shifting runs at 10 ns, so the enable's own tree needs no core_clk speed; a bound of 1 ns keeps it buffered.
set_max_delay 1000 -from [get_ports scan_en]
source $platform/setRC.tcl
