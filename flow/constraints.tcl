read_sdc constraints/func.sdc
# The shift enable is left free while the layout is built, so that the scan paths get their hold repair in the
# functional mode too; sign-off holds it by the case analysis of each mode.
unset_case_analysis [get_ports scan_en]
# Shifting runs at 10 ns, so the enable's own tree needs no core_clk speed; a bound of 1 ns keeps it buffered.
set_max_delay 1000 -from [get_ports scan_en]
# The functional constraints put the idle scan ports on core_clk, which leaves the cfg_clk chain's scan input on a
# crossing without hold. The layout times it on cfg_clk, as the shift mode does, so that its first flip-flop gets the
# hold repair that shifting needs.
set_input_delay {*}[at_mean_arrival cfg_clk] -max 270 [get_ports {scan_in[16]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_in[16]}]
source $platform/setRC.tcl
