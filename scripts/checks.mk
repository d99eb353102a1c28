# project checks beyond sign-off: four-state reset check, scan shift, network report, equivalence

CELL_MODELS := build/cells/asap7_cells.v
CHECK_STAGE ?= final
XPROP_NETLIST ?= $(BUILD)/synth.v
XPROP_BENCH ?= tests/xprop/nie_xprop_tb.sv
EQUIV_NETLIST ?= $(BUILD)/$(CHECK_STAGE).v
EQUIV_WORK ?= $(BUILD)/equiv

# the level's memories, each kind with its count, the covariance memories first and the weight memories second
MEMORY_COUNTS ?= fakeregfile_128x64:18 fakeram7_64x256:2
check-floorplan congestion: private export MEMORY_COUNTS := $(MEMORY_COUNTS)
# The congestion map is piped into its report, and must still fail the target when it fails.
congestion: private SHELL := /bin/bash
congestion: private .SHELLFLAGS := -o pipefail -c

.PHONY: xprop scan-sim networks flow-check equiv ci gate-check

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# A stage that the flow does not name would count as an intermediate file, and make would delete its database after
# writing the netlist.
.NOTINTERMEDIATE: $(BUILD)/%.odb

$(BUILD)/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	NETLIST_STAGE=$* FLOW_BUILD=$(BUILD) $(PNR_RUN) scripts/write_netlist.tcl > $(LOGS)/netlist_$*.log 2>&1 || { tail -20 $(LOGS)/netlist_$*.log; exit 1; }

# no control output may be unknown once the resets have acted
xprop: $(XPROP_NETLIST) $(XPROP_BENCH) $(CELL_MODELS)
	@mkdir -p $(BUILD)/xprop
	$(SIM_NETLIST_RUN) nie_xprop_tb $(XPROP_BENCH) $(XPROP_NETLIST) models/*.sv $(CELL_MODELS) > $(BUILD)/xprop/sim.log 2>&1 || true
	@grep -h "XPROP" $(BUILD)/xprop/sim.log | tail -3
	@grep -q "^XPROP PASS" $(BUILD)/xprop/sim.log

# shift a random pattern through every chain of the stitched netlist
scan-sim: $(BUILD)/$(CHECK_STAGE).v $(BUILD)/scan_chains.tsv $(CELL_MODELS)
	@mkdir -p $(BUILD)/scan
	$(SIM_NETLIST_RUN) nie_scan_tb tests/scan/nie_scan_tb.sv $(BUILD)/$(CHECK_STAGE).v models/*.sv $(CELL_MODELS) \
	  $$(awk 'NR > 1 { printf "+length_%s=%s +inverting_%s=%s ", $$1, $$3, $$1, $$4 }' $(BUILD)/scan_chains.tsv) \
	  > $(BUILD)/scan/sim.log 2>&1 || true
	@grep -h "SCAN" $(BUILD)/scan/sim.log | tail -3
	@grep -q "^SCAN PASS" $(BUILD)/scan/sim.log

# stall network and broadcast operands at the slow corner
# The memory enable registers are matched by name, and the broadcast word register's enable, where the level names one,
# is given as NAME:COPIES beside its word as NAME:BITS.
MEMORY_ENABLE_REGISTERS ?= *memory_enable_q* *enable_a_q* *enable_b_q*
MEMORY_ENABLE_COUNT ?= 20
BROADCAST_ENABLE ?=
BROADCAST_WORD ?=
NETWORK_MEMORIES = $(MEMORY_COUNTS)
NETWORK_RUN = MEMORY_COUNTS='$(NETWORK_MEMORIES)' MEMORY_ENABLE_REGISTERS='$(MEMORY_ENABLE_REGISTERS)' \
  MEMORY_ENABLE_COUNT=$(MEMORY_ENABLE_COUNT) BROADCAST_ENABLE='$(BROADCAST_ENABLE)' BROADCAST_WORD='$(BROADCAST_WORD)' \
  FLOW_BUILD=$(BUILD) $(PNR_RUN) scripts/report_networks.tcl
networks: $(BUILD)/$(CHECK_STAGE).odb
	NETWORK_STAGE=$(CHECK_STAGE) $(NETWORK_RUN) > $(LOGS)/networks.log 2>&1 || { tail -20 $(LOGS)/networks.log; exit 1; }
	@cat $(BUILD)/reports/networks_$(CHECK_STAGE).txt

# the flow's own gate on one saved stage, for CI
flow-check: $(BUILD)/$(CHECK_STAGE).odb $(FUNC_SDC)
	CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(FUNC_SDC) FLOW_BUILD=$(BUILD) $(PNR_RUN) scripts/flow_checks.tcl > $(LOGS)/flow_check_$(CHECK_STAGE).log 2>&1 || { tail -20 $(LOGS)/flow_check_$(CHECK_STAGE).log; exit 1; }
	python3 scripts/check_flow.py $(LOGS)/flow_check_$(CHECK_STAGE).log signoff/pending signoff/$(LEVEL).toml \
	  $(wildcard $(BUILD)/reports/route_metrics.txt)

# the last netlist of the flow against the RTL
equiv: $(EQUIV_NETLIST) $(BUILD)/synth.v
	@$(EQUIV_CHECK) $< $(EQUIV_WORK)

# continuous integration, the README's test command
ci:
	bash scripts/ci.sh

# at most half of the M6 tracks over any memory may carry the pass-through bus
bus-tracks: $(BUILD)/final.def scripts/bus_over_memories.py
	python3 scripts/bus_over_memories.py $< 50 --lef-dir $(FLOW_HOME)/platforms/asap7/lef --memories $(MEMORY_COUNTS) \
	  > $(BUILD)/reports/bus_over_memories.txt || { cat $(BUILD)/reports/bus_over_memories.txt; exit 1; }
	@tail -1 $(BUILD)/reports/bus_over_memories.txt

# every memory's clock enable equals its access in every cycle of these bench runs
GATE_TESTS ?= workload random burst weights core_reset
GATE_RTL ?= $(wildcard rtl/*.sv)
GATE_BENCH ?= tb/nie_model.sv tb/nie_tb.sv
GATE_DIR ?= $(BUILD)/gate
GATE_CHECK ?= tests/gate/nie_gate_check.sv
GATE_TOP ?= nie_gate_check
GATE_SOURCES = $(GATE_CHECK) $(GATE_BENCH) $(GATE_RTL) $(wildcard models/*.sv) $(CELL_MODELS)
gate-check: $(GATE_SOURCES)
	@mkdir -p $(GATE_DIR)
	@status=0; for test in $(GATE_TESTS); do \
	  $(SIM_RUN) --top $(GATE_TOP) $(GATE_SOURCES) +test=$$test +seed=1 > $(GATE_DIR)/$$test.log 2>&1; \
	  if grep -q "^BENCH PASS" $(GATE_DIR)/$$test.log && grep -q "^GATE PASS" $(GATE_DIR)/$$test.log; then \
	    echo "$$test: $$(grep -h '^GATE PASS' $(GATE_DIR)/$$test.log)"; \
	  else \
	    echo "$$test: failed"; grep -h "BENCH FAIL\|GATE" $(GATE_DIR)/$$test.log | head -8; status=1; \
	  fi; \
	done; exit $$status

# the four levels' final DEFs, byte for byte those of release 2.4's layouts
DEF_REFERENCE := runs/release_2_4_defs.sha256
DEF_LEVELS := nie nie_compact nie_eco2 nie_w128
.PHONY: def-compare def-compare-fault def-reference
def-compare:
	sha256sum --strict -c $(DEF_REFERENCE)

# writes the reference from the DEFs that build/ holds, once a layout is accepted; it builds nothing
def-reference:
	{ echo "# generated by make def-reference (scripts/checks.mk) from the final DEFs of release 2.4's layouts"; \
	  sha256sum $(foreach level,$(DEF_LEVELS),build/$(level)/final.def); } > $(DEF_REFERENCE)

# the comparison on a copy of level nie's DEF with one component's x changed, which must fail
def-compare-fault: build/nie/final.def
	@mkdir -p build/def_fault
	awk 'done == 0 && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\+ PLACED \( [0-9]+/, "&4"); done = 1 } { print }' $< > build/def_fault/final.def
	@! cmp -s $< build/def_fault/final.def || { echo "the copy was not changed"; exit 1; }
	sed 's# build/nie/final.def$$# build/def_fault/final.def#' $(DEF_REFERENCE) | grep def_fault > build/def_fault/reference.sha256
	@if sha256sum --strict -c build/def_fault/reference.sha256; then echo "the changed DEF passed the comparison"; exit 1; \
	  else echo "the changed DEF fails the comparison, as it must"; fi

# the checks on bad inputs
# A weight memory left out of the layout or moved, or one memory fewer expected than the layout holds, must fail each
# check that counts or places the memories. The bad layouts are copies of the level's own DEF with the last weight
# memory taken out or moved 10 um east. Each target passes only when the check fails and says why.
CHECK_FAULT := build/checks_scratch/$(LEVEL)
WEIGHT_KIND = $(firstword $(subst :, ,$(word 2,$(MEMORY_COUNTS))))
SHORT_COUNTS = $(word 1,$(MEMORY_COUNTS)) $(WEIGHT_KIND):$(shell expr $(lastword $(subst :, ,$(word 2,$(MEMORY_COUNTS)))) - 1)
.PHONY: check-floorplan-fault bus-tracks-fault networks-fault flow-check-fault congestion-fault memory-power-fault

# the line of a DEF that places the last weight memory
last_weight = $$(grep -n -- '^ *- [^ ]* $(WEIGHT_KIND) ' $< | tail -1 | cut -d: -f1)
$(CHECK_FAULT)/missing_%.def: $(BUILD)/%.def
	@mkdir -p $(@D)
	line=$(last_weight); test -n "$$line" && sed "$${line}d" $< > $@
$(CHECK_FAULT)/moved_%.def: $(BUILD)/%.def
	@mkdir -p $(@D)
	line=$(last_weight); test -n "$$line" && \
	units=$$(awk '/^UNITS DISTANCE MICRONS/ { print $$4; exit }' $<) && \
	awk -v line=$$line -v step=$$((10 * units)) \
	  'NR == line { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += step; break } } { print }' $< > $@

# a check's run on a bad input, into a report that must hold the expected words (a pattern for grep)
expect_failure = if $(2) > $(3) 2>&1; then cat $(3); echo "$(1): passed on a bad input"; exit 1; fi; \
  grep -q -- "$(4)" $(3) || { tail -20 $(3); echo "$(1): failed, but without \"$(4)\""; exit 1; }; \
  echo "$(1): $$(grep -m 1 -- "$(4)" $(3))";

FLOORPLAN_RUN = tclsh scripts/check_floorplan.tcl
check-floorplan-fault: $(CHECK_FAULT)/missing_spares.def $(CHECK_FAULT)/moved_spares.def $(BUILD)/spares.def \
  $(BUILD)/synth.v scripts/check_floorplan.tcl
	@$(call expect_failure,missing memory,MEMORY_COUNTS='$(MEMORY_COUNTS)' $(FLOORPLAN_RUN) \
	  $(CHECK_FAULT)/missing_spares.def flow/settings.tcl $(BUILD)/synth.v,$(CHECK_FAULT)/floorplan_missing.txt,^FAIL  memories:) \
	$(call expect_failure,moved memory,MEMORY_COUNTS='$(MEMORY_COUNTS)' $(FLOORPLAN_RUN) \
	  $(CHECK_FAULT)/moved_spares.def flow/settings.tcl $(BUILD)/synth.v,$(CHECK_FAULT)/floorplan_moved.txt,^FAIL  weight memories) \
	$(call expect_failure,count short,MEMORY_COUNTS='$(SHORT_COUNTS)' $(FLOORPLAN_RUN) \
	  $(BUILD)/spares.def flow/settings.tcl $(BUILD)/synth.v,$(CHECK_FAULT)/floorplan_short.txt,^FAIL  memories:)
	@echo "check-floorplan-fault: the floorplan check fails on each bad input"

bus-tracks-fault: $(CHECK_FAULT)/missing_final.def scripts/bus_over_memories.py
	@$(call expect_failure,missing memory,python3 scripts/bus_over_memories.py $< 50 \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --memories $(MEMORY_COUNTS),$(CHECK_FAULT)/bus_missing.txt,^memories in the DEF)
	@echo "bus-tracks-fault: the bus check fails without a weight memory"

networks-fault: private NETWORK_MEMORIES = $(SHORT_COUNTS)
networks-fault: $(BUILD)/final.odb $(BUILD)/final.slow.spef scripts/report_networks.tcl
	@mkdir -p $(CHECK_FAULT)
	@$(call expect_failure,count short,NETWORK_STAGE=final NETWORK_REPORTS=$(CHECK_FAULT) $(NETWORK_RUN), \
	  $(CHECK_FAULT)/networks_short.log,memory clock gates. expected)
	@echo "networks-fault: the network report fails on a memory count one short"

# The bad constraints are the level's own without the set_max_delay bounds, which leaves the bounded inputs open.
flow-check-fault: $(BUILD)/final.odb $(FUNC_SDC) scripts/flow_checks.tcl scripts/check_flow.py
	@mkdir -p $(CHECK_FAULT)
	grep -v '^set_max_delay' $(FUNC_SDC) > $(CHECK_FAULT)/func_unbounded.sdc
	CHECK_STAGE=final CHECK_SDC=$(CHECK_FAULT)/func_unbounded.sdc FLOW_BUILD=$(BUILD) $(PNR_RUN) scripts/flow_checks.tcl \
	  > $(CHECK_FAULT)/flow_check_unbounded.log 2>&1 || { tail -20 $(CHECK_FAULT)/flow_check_unbounded.log; exit 1; }
	@$(call expect_failure,unbounded inputs,python3 scripts/check_flow.py $(CHECK_FAULT)/flow_check_unbounded.log \
	  signoff/pending signoff/$(LEVEL).toml $(wildcard $(BUILD)/reports/route_metrics.txt), \
	  $(CHECK_FAULT)/flow_check_unbounded.txt,^FAIL     flow_unconstrained)
	@echo "flow-check-fault: the flow check fails when the constraints it reads lose their bounds"

# the global route's guides come from make congestion
congestion-fault: $(CHECK_FAULT)/missing_route_global.def $(BUILD)/reports/route_global.guide scripts/congestion_map.py
	@$(call expect_failure,missing memory,python3 scripts/congestion_map.py $(BUILD)/reports/route_global.guide $< \
	  $(CHECK_FAULT)/congestion.png --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(MEMORIES))) \
	  --memories $(MEMORY_COUNTS),$(CHECK_FAULT)/congestion_missing.txt,^memories in the DEF)
	@echo "congestion-fault: the congestion map fails without a weight memory"

# the sign-off's power table of each instance, with the last weight memory's row taken out
MEMORY_POWER_TABLE ?= build/signoff/$(LEVEL)/power/instances.tsv
memory-power-fault: $(MEMORY_POWER_TABLE) scripts/memory_power.py
	@mkdir -p $(CHECK_FAULT)
	line=$$(grep -n -P '\t$(WEIGHT_KIND)\t' $< | tail -1 | cut -d: -f1); test -n "$$line" && \
	  sed "$${line}d" $< > $(CHECK_FAULT)/instances_missing.tsv
	@$(call expect_failure,missing memory,python3 scripts/memory_power.py --memories $(MEMORY_COUNTS) \
	  $(LEVEL)=$(CHECK_FAULT)/instances_missing.tsv,$(CHECK_FAULT)/memory_power_missing.txt,memories .* expected)
	@echo "memory-power-fault: the memory power table fails without a weight memory"

# the memory derate of the level's constraints on its weight memories' read arcs, and on 2.0's constraint file, whose
# list does not name them, which must fail
DERATE_MEMORY ?= fakeram7_64x256
.PHONY: memory-derate memory-derate-fault
memory-derate: $(BUILD)/final.odb $(BUILD)/final.slow.spef $(FUNC_SDC) scripts/memory_derate.tcl
	DERATE_SDC=$(FUNC_SDC) DERATE_MEMORY=$(DERATE_MEMORY) DERATE_OUTPUT=$(BUILD)/reports/memory_derate.txt FLOW_BUILD=$(BUILD) \
	  $(PNR_RUN) scripts/memory_derate.tcl > $(LOGS)/memory_derate.log 2>&1 || { tail -20 $(LOGS)/memory_derate.log; exit 1; }
	@cat $(BUILD)/reports/memory_derate.txt
	@grep -q "^DERATE pass" $(BUILD)/reports/memory_derate.txt

memory-derate-fault: $(BUILD)/final.odb $(BUILD)/final.slow.spef scripts/memory_derate.tcl
	@mkdir -p $(BUILD)/derate_fault
	DERATE_SDC=$(CURDIR)/constraints/func.sdc DERATE_MEMORY=$(DERATE_MEMORY) DERATE_OUTPUT=$(BUILD)/derate_fault/memory_derate.txt \
	  FLOW_BUILD=$(BUILD) $(PNR_RUN) scripts/memory_derate.tcl > $(LOGS)/memory_derate_fault.log 2>&1 \
	  || { tail -20 $(LOGS)/memory_derate_fault.log; exit 1; }
	@cat $(BUILD)/derate_fault/memory_derate.txt
	@if grep -q "^DERATE pass" $(BUILD)/derate_fault/memory_derate.txt; then echo "2.0's constraints passed"; exit 1; \
	  else echo "2.0's constraints leave the level's memories without their derate, as they must"; fi
