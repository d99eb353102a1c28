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
MEMORY_CLOCK_PINS := 40
MEMORY_ENABLE_REGISTERS := *memory_enable_q* *u_wgt.enable_q*
MEMORY_ENABLE_COUNT := 19
BROADCAST_ENABLE := u_wgt.loaded_word_q:4
BROADCAST_WORD := u_wgt.bcast_weight_q:256
LEVEL_FAULT_CHECKS += check-floorplan-fault bus-tracks-fault clock-tree-fault networks-fault flow-check-fault

# CI runs the sign-off's function checks on the level's own design description
LEVEL_FUNCTION := design,bench,coverage,mutants

# the 10% derate of the level's constraints on the weight memories' read arcs
DERATE_MEMORY := fakeram7_128x64
LEVEL_CHECKS += memory-derate
LEVEL_FAULT_CHECKS += memory-derate-fault

# the memory clock enable check on this level's RTL, with the level's testbench and its checks of the weight store
GATE_CHECK := tests/gate/nie_w128_gate_check.sv
GATE_TOP := nie_w128_gate_check
GATE_RTL := $(RTL_FILES)
GATE_BENCH := tb/nie_model.sv tb/nie_tb.sv tb/nie_w128/nie_w128_tb.sv

# the level's testbench in every run of the design description's bench, and its checks on broken copies
LEVEL_BENCH_DIR := build/bench_w128
LEVEL_BENCH_SOURCES = $(GATE_BENCH) $(RTL_FILES) $(wildcard models/*.sv) $(CELL_MODELS)
LEVEL_CHECKS += gate-check level-bench
LEVEL_FAULT_CHECKS += bench-assert-fault
.PHONY: level-bench bench-assert-fault

# the cell models' rule comes after this file, so the recipes build them
level-bench: $(LEVEL_BENCH_SOURCES)
	@$(MAKE) -s --no-print-directory $(CELL_MODELS)
	@mkdir -p $(LEVEL_BENCH_DIR)
	@python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	  [print(",".join(a[1:] for a in p.split()), p, "+period_ns=%s" % d["clocks"][0]["period_ns"]) \
	  for p in d["bench"]["plusargs"]]' > $(LEVEL_BENCH_DIR)/plusargs.txt
	@status=0; while read -r name args; do \
	  log=$(LEVEL_BENCH_DIR)/$$name.log; \
	  $(SIM_RUN) --top nie_w128_tb $(LEVEL_BENCH_SOURCES) $$args > $$log 2>&1; \
	  exit_status=$$?; \
	  if [ $$exit_status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|W128 cycle' $$log; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name (exit $$exit_status, log $$log)"; grep -h 'BENCH FAIL\|W128 cycle' $$log | head -4; status=1; \
	  fi; \
	  grep -h '^W128' $$log; \
	done < $(LEVEL_BENCH_DIR)/plusargs.txt; exit $$status

bench-assert-fault: $(LEVEL_BENCH_SOURCES) tb/nie_w128/assert_faults.sh
	@$(MAKE) -s --no-print-directory $(CELL_MODELS)
	SIM_RUN='$(SIM_RUN)' bash tb/nie_w128/assert_faults.sh $(LEVEL_BENCH_DIR)/faults $(LEVEL_BENCH_SOURCES)
