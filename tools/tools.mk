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
include tools/equiv.mk

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)

# gate-level simulation of the project's own checks, from X, without cell delays
SIM_NETLIST_RUN = $(SIM) sim -nospecify --top

# the tools that the flow needs, checked before CI runs
TOOLS_NEEDED := $(SYNTH) $(PNR) $(SIM) $(EQUIV) openroad klayout verilator yosys
.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present: $(TOOLS_NEEDED)"

# The router's timing models keep their early arcs in groups with an sdf_cond, and say so in this comment, which the
# model check requires before it reads them.
MODEL_EARLY_NOTE := Early times stand in the groups with an sdf_cond.
