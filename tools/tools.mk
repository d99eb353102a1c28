# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 8
SYNTH_LEAK_PRICE := 0.3
SYNTH_ARGS :=
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# layout
PNR := laypnr
PNR_RUN = $(PNR) -exit

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim

# equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)

# gate-level simulation of the project's own checks, from X, without cell delays
SIM_NETLIST_RUN = $(SIM) sim -nospecify --top
