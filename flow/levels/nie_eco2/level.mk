# The level is built from a patched copy of the RTL, and its layout from nie's routed database by the stages in eco/.
RTL_FILES := $(patsubst rtl/%,build/nie_eco2/rtl/%,$(RTL_FILES))
LEVEL_INPUTS := flow/levels/nie/settings.tcl
XPROP_BENCH := build/nie_eco2/tests/xprop/nie_xprop_tb.sv
# the equivalence check reads the routed netlist with the patch's flip-flops under their registers' names (eco/eco.mk)
EQUIV_NETLIST = build/nie_eco2/equiv_named.v
# the footprint is release 2.0's: level nie's hand-off LEF, under this level's own cell name
FOOTPRINT_REFERENCE ?= build/nie/handoff/$(call handoff_cell,nie).lef
# checks of this level beside the common ones of make signoff and CI, and those checks on bad inputs, which CI runs
LEVEL_CHECKS := footprint eco-masks gate-check
LEVEL_FAULT_CHECKS := eco-masks-fault eco-equiv-fault
# the memory clock enable check on the patched RTL and bench (the common run of make signoff and CI reads rtl/ and tb/)
GATE_RTL := $(RTL_FILES)
GATE_BENCH := build/nie_eco2/tb/nie_model.sv build/nie_eco2/tb/nie_tb.sv
# the level whose routed database is the start
LEVEL_BASE := nie
# the sign-off configuration reads the patched copy's design description and its synthesis, which the stages do not build
SIGNOFF_INPUTS := build/nie_eco2/design.json build/nie_eco2/synth.v
