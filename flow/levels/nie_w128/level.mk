# Level nie_w128: release 2.0 with both weight sets in four 128-word memories. Its design description and its weight
# store stand in rtl/nie_w128, outside the rtl/*.sv that the other levels read.
DESIGN_JSON := rtl/nie_w128/design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
MEMORIES := fakeregfile_128x64 fakeram7_128x64

# 2.0's constraints with the memory derate on this level's memories; the stages read these copies in place of
# constraints/func.sdc and constraints/shift.sdc (flow/levels/nie_w128/settings.tcl)
FUNC_SDC := $(BUILD)/constraints/func.sdc
SHIFT_SDC := $(BUILD)/constraints/shift.sdc
LEVEL_INPUTS := $(FUNC_SDC) $(SHIFT_SDC)

$(BUILD)/constraints/%.sdc: constraints/%.sdc scripts/level_sdc.py
	@mkdir -p $(@D)
	python3 scripts/level_sdc.py $< $@ $(MEMORIES)

SIGNOFF_INPUTS := $(BUILD)/synth.v $(FUNC_SDC) $(SHIFT_SDC)

# project checks: the memories, their clock pins and enable registers, and the broadcast word register's enable
MEMORY_COUNTS := fakeregfile_128x64:18 fakeram7_128x64:4

# CI runs the sign-off's function checks on the level's own design description
LEVEL_FUNCTION := design,bench,coverage,mutants
MEMORY_CLOCK_PINS := 40
