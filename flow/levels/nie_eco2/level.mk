# The level is built from a patched copy of the RTL, and its layout from nie's routed database by the stages in eco/.
RTL_FILES := $(patsubst rtl/%,build/nie_eco2/rtl/%,$(RTL_FILES))
LEVEL_INPUTS := flow/levels/nie/settings.tcl
XPROP_BENCH := build/nie_eco2/tests/xprop/nie_xprop_tb.sv
