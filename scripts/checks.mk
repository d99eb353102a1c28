# project checks beyond sign-off: four-state reset check, scan shift, network report, equivalence

CELL_MODELS := build/cells/asap7_cells.v
CHECK_STAGE ?= final
XPROP_NETLIST ?= $(BUILD)/synth.v
XPROP_BENCH ?= tests/xprop/nie_xprop_tb.sv
EQUIV_NETLIST ?= $(BUILD)/$(CHECK_STAGE).v
EQUIV_WORK ?= $(BUILD)/equiv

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
networks: $(BUILD)/$(CHECK_STAGE).odb
	NETWORK_STAGE=$(CHECK_STAGE) FLOW_BUILD=$(BUILD) $(PNR_RUN) scripts/report_networks.tcl > $(LOGS)/networks.log 2>&1 || { tail -20 $(LOGS)/networks.log; exit 1; }
	@cat $(BUILD)/reports/networks_$(CHECK_STAGE).txt

# the flow's own gate on one saved stage, for CI
flow-check: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_STAGE=$(CHECK_STAGE) FLOW_BUILD=$(BUILD) $(PNR_RUN) scripts/flow_checks.tcl > $(LOGS)/flow_check_$(CHECK_STAGE).log 2>&1 || { tail -20 $(LOGS)/flow_check_$(CHECK_STAGE).log; exit 1; }
	python3 scripts/check_flow.py $(LOGS)/flow_check_$(CHECK_STAGE).log signoff/pending signoff/$(LEVEL).toml \
	  $(wildcard $(BUILD)/reports/route_metrics.txt)

# the last netlist of the flow against the RTL
equiv: $(EQUIV_NETLIST) $(BUILD)/synth.v
	@$(EQUIV_CHECK) $< $(EQUIV_WORK)

# continuous integration, the README's test command
ci:
	bash scripts/ci.sh

# at most half of the M6 tracks over any memory may carry the pass-through bus
bus-tracks: $(BUILD)/final.def
	python3 scripts/bus_over_memories.py $< 50 > $(BUILD)/reports/bus_over_memories.txt || { cat $(BUILD)/reports/bus_over_memories.txt; exit 1; }
	@tail -1 $(BUILD)/reports/bus_over_memories.txt

# every memory's clock enable equals its access in every cycle of these bench runs
GATE_TESTS ?= workload random burst weights core_reset
GATE_RTL ?= $(wildcard rtl/*.sv)
GATE_BENCH ?= tb/nie_model.sv tb/nie_tb.sv
GATE_DIR ?= $(BUILD)/gate
GATE_SOURCES = tests/gate/nie_gate_check.sv $(GATE_BENCH) $(GATE_RTL) $(wildcard models/*.sv) $(CELL_MODELS)
gate-check: $(GATE_SOURCES)
	@mkdir -p $(GATE_DIR)
	@status=0; for test in $(GATE_TESTS); do \
	  $(SIM_RUN) --top nie_gate_check $(GATE_SOURCES) +test=$$test +seed=1 > $(GATE_DIR)/$$test.log 2>&1; \
	  if grep -q "^BENCH PASS" $(GATE_DIR)/$$test.log && grep -q "^GATE PASS" $(GATE_DIR)/$$test.log; then \
	    echo "$$test: $$(grep -h '^GATE PASS' $(GATE_DIR)/$$test.log)"; \
	  else \
	    echo "$$test: failed"; grep -h "BENCH FAIL\|GATE" $(GATE_DIR)/$$test.log | head -8; status=1; \
	  fi; \
	done; exit $$status
