# The level names the layout, its build folder, its floorplan settings and its sign-off configuration: nie, the
# released outline, nie_compact, the compact derivative, nie_eco2, a metal-only change on nie's routed database, or
# nie_w128, the derivative with its weights in 128-word memories. The first two are built from the same RTL and
# constraints, the third from a patched copy of the RTL, and the fourth from its own design description, which swaps
# the weight store, and from copies of the constraints that name its memories (its level.mk).
LEVELS := nie nie_compact nie_eco2 nie_w128
LEVEL ?= nie
DESIGN := $(LEVEL)
TOP := nie_top
BEAMS ?= 16
BUILD := build/$(LEVEL)
LEVEL_DIR := flow/levels/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RTL_FILES := $(sort $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))
-include $(LEVEL_DIR)/level.mk
MEMORIES ?= fakeregfile_128x64 fakeram7_64x256
DESIGN_JSON ?= design.json
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

LAYOUT_STAGES := floorplan grid scan_replace place_global scan_stitch place_detail place_repair spares cts route_global route_detail \
  eco final
COMMON_INPUTS := flow/settings.tcl $(LEVEL_DIR)/settings.tcl $(LEVEL_INPUTS) flow/libraries.tcl $(TOOL_FILES)
TIMED_INPUTS := flow/constraints.tcl $(FUNC_SDC)

INPUTS_synth := $(RTL_FILES) $(DESIGN_JSON) $(FUNC_SDC) $(TOOL_FILES)
INPUTS_floorplan := flow/floorplan.tcl $(LEVEL_DIR)/memories.tcl $(LEVEL_DIR)/pins.tcl $(COMMON_INPUTS) $(BUILD)/synth.v
INPUTS_grid := flow/grid.tcl $(COMMON_INPUTS) $(BUILD)/floorplan.odb
INPUTS_scan_replace := flow/scan_replace.tcl $(COMMON_INPUTS) $(BUILD)/grid.odb
INPUTS_place_global := flow/place_global.tcl $(COMMON_INPUTS) $(TIMED_INPUTS) $(BUILD)/scan_replace.odb
INPUTS_scan_stitch := flow/scan_stitch.tcl $(COMMON_INPUTS) $(BUILD)/place_global.odb
INPUTS_place_detail := flow/place_detail.tcl $(COMMON_INPUTS) $(TIMED_INPUTS) $(BUILD)/scan_stitch.odb
INPUTS_place_repair := flow/place_repair.tcl $(COMMON_INPUTS) $(TIMED_INPUTS) $(BUILD)/place_detail.odb
INPUTS_spares := flow/spares.tcl $(COMMON_INPUTS) $(TIMED_INPUTS) $(BUILD)/place_repair.odb
INPUTS_cts := flow/cts.tcl $(COMMON_INPUTS) $(TIMED_INPUTS) $(BUILD)/spares.odb
INPUTS_route_global := flow/route_global.tcl $(COMMON_INPUTS) $(TIMED_INPUTS) $(BUILD)/cts.odb
INPUTS_route_detail := flow/route_detail.tcl $(COMMON_INPUTS) $(TIMED_INPUTS) $(BUILD)/route_global.odb
INPUTS_eco := flow/eco.tcl $(COMMON_INPUTS) $(TIMED_INPUTS) $(BUILD)/route_detail.odb
INPUTS_final := flow/final.tcl $(COMMON_INPUTS) $(BUILD)/eco.odb
INPUTS_extract := flow/extract.tcl $(COMMON_INPUTS) $(BUILD)/final.odb

.PHONY: synth floorplan place cts route gds views outline image congestion unit-placement check-floorplan FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/grid.odb
place: $(BUILD)/place_repair.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/final.odb $(BUILD)/final.slow.spef
gds: $(BUILD)/final.gds

# A stage runs again only when the content of one of its inputs changes: each stamp holds the inputs' sums and is
# rewritten only when they differ, whatever the files' dates.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach stage,synth $(LAYOUT_STAGES) extract,$(eval $(STAMPS)/$(stage).sum: $(INPUTS_$(stage))))

$(BUILD)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(BUILD)/reports
	SYNTH_TOP=$(TOP) SYNTH_PARAMS="BEAMS=$(BEAMS)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_MACROS="$(MEMORIES)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_ARGS="$(SYNTH_ARGS)" SYNTH_REPORTS=$(BUILD)/reports SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

$(BUILD)/%.odb: $(STAMPS)/%.sum
	@mkdir -p $(LOGS) $(BUILD)/reports
	FLOW_BUILD=$(BUILD) $(PNR_RUN) flow/$*.tcl > $(LOGS)/$*.log 2>&1 || { tail -20 $(LOGS)/$*.log; exit 1; }

$(BUILD)/%.def: $(BUILD)/%.odb ;

$(BUILD)/final.slow.spef: $(STAMPS)/extract.sum
	FLOW_BUILD=$(BUILD) $(PNR_RUN) flow/extract.tcl > $(LOGS)/extract.log 2>&1 || { tail -20 $(LOGS)/extract.log; exit 1; }

$(BUILD)/final.fast.spef: $(BUILD)/final.slow.spef ;

# the layout stream, with the kit's cells merged in by KLayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(BUILD)/final.gds: $(BUILD)/final.def flow/stream.py
	$(KLAYOUT_PYTHON) flow/stream.py $< $@ $(MEMORIES) > $(LOGS)/stream.log 2>&1 || { tail -20 $(LOGS)/stream.log; exit 1; }

# hand-off views
# The views name the block by the level's hand-off cell. The LEF, constraints, netlist, parasitics and stream are
# written under the layout's own name, nie_top, and copied with the name in their headers changed. The timing models
# come one corner a session, from a copy of the functional constraints without the port's driving cell, which would
# otherwise count into every arc of the model.
HANDOFF := $(BUILD)/handoff
handoff_cell = $(shell sed -n 's/^set handoff_cell \([A-Za-z_][A-Za-z0-9_]*\)$$/\1/p' flow/levels/$(1)/settings.tcl)
HANDOFF_CELL := $(call handoff_cell,$(LEVEL))
$(if $(filter 1,$(words $(HANDOFF_CELL))),,$(error $(LEVEL_DIR)/settings.tcl sets no single handoff_cell))
HANDOFF_COPY = $(KLAYOUT_PYTHON) flow/handoff_copy.py $< $@ $(TOP) $(HANDOFF_CELL) > $(LOGS)/$(@F).log 2>&1 \
  || { cat $(LOGS)/$(@F).log; exit 1; }
VIEW_INPUTS := flow/views.tcl $(COMMON_INPUTS) $(BUILD)/final.odb $(BUILD)/final.slow.spef
VIEWS := $(addprefix $(HANDOFF)/$(HANDOFF_CELL),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
views: $(VIEWS) $(HANDOFF)/readback.ok

$(BUILD)/views/func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/$(HANDOFF_CELL)_%.lib: $(VIEW_INPUTS) $(BUILD)/views/func.sdc
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_SDC=$(BUILD)/views/func.sdc VIEW_OUTPUT=$@ FLOW_BUILD=$(BUILD) $(PNR_RUN) flow/views.tcl \
	  > $(LOGS)/view_$*_lib.log 2>&1 || { tail -20 $(LOGS)/view_$*_lib.log; exit 1; }

SDC_func = $(FUNC_SDC)
SDC_shift = $(SHIFT_SDC)
$(BUILD)/views/$(TOP)_func.sdc: $(FUNC_SDC)
$(BUILD)/views/$(TOP)_shift.sdc: $(SHIFT_SDC)
$(BUILD)/views/$(TOP)_func.sdc $(BUILD)/views/$(TOP)_shift.sdc: $(BUILD)/views/$(TOP)_%.sdc: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW_CORNER=slow VIEW_SDC=$(SDC_$*) VIEW_OUTPUT=$@ FLOW_BUILD=$(BUILD) $(PNR_RUN) flow/views.tcl \
	  > $(LOGS)/view_$*_sdc.log 2>&1 || { tail -20 $(LOGS)/view_$*_sdc.log; exit 1; }

$(BUILD)/views/$(TOP).lef: $(VIEW_INPUTS) $(FUNC_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=slow VIEW_SDC=$(FUNC_SDC) VIEW_OUTPUT=$@ FLOW_BUILD=$(BUILD) $(PNR_RUN) flow/views.tcl \
	  > $(LOGS)/view_lef.log 2>&1 || { tail -20 $(LOGS)/view_lef.log; exit 1; }

$(HANDOFF)/$(HANDOFF_CELL)_%.sdc: $(BUILD)/views/$(TOP)_%.sdc flow/handoff_copy.py
	@mkdir -p $(@D)
	$(HANDOFF_COPY)

$(HANDOFF)/$(HANDOFF_CELL).lef: $(BUILD)/views/$(TOP).lef flow/handoff_copy.py
	@mkdir -p $(@D)
	$(HANDOFF_COPY)

$(HANDOFF)/$(HANDOFF_CELL).gds: $(BUILD)/final.gds flow/handoff_copy.py
	@mkdir -p $(@D)
	$(HANDOFF_COPY)

$(HANDOFF)/$(HANDOFF_CELL).v: $(BUILD)/final.v flow/handoff_copy.py
	@mkdir -p $(@D)
	$(HANDOFF_COPY)

$(HANDOFF)/$(HANDOFF_CELL)_%.spef: $(BUILD)/final.%.spef flow/handoff_copy.py
	@mkdir -p $(@D)
	$(HANDOFF_COPY)

# outline from the synthesized netlist
outline: $(BUILD)/synth.v
	FLOW_BUILD=$(BUILD) $(PNR_RUN) flow/outline.tcl

# layout picture of the finished design
# The picture is cut to 16 colours, which leaves it unchanged to the eye at a sixth of the size.
PICTURE_nie := doc/layout.png
PICTURE_nie_compact := doc/layout_compact.png
PICTURE_nie_w128 := doc/layout_w128.png
image: $(BUILD)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(BUILD)/layout.png IMAGE_MEMORIES='$(MEMORIES)' openroad -exit -no_init flow/image.tcl > $(LOGS)/image.log 2>&1
	convert $(BUILD)/layout.png -colors 16 PNG8:$(PICTURE_$(LEVEL))

# routing demand of the global route, as a map of its gcells, beside the picture of the placement
congestion: $(BUILD)/route_global.odb $(BUILD)/route_global.def scripts/write_guides.tcl scripts/congestion_map.py
	GUIDE_OUTPUT=$(BUILD)/reports/route_global.guide FLOW_BUILD=$(BUILD) $(PNR_RUN) scripts/write_guides.tcl > $(LOGS)/guides.log 2>&1 \
	  || { tail -20 $(LOGS)/guides.log; exit 1; }
	python3 scripts/congestion_map.py $(BUILD)/reports/route_global.guide $(BUILD)/route_global.def $(BUILD)/congestion.png \
	  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(MEMORIES))) | tee $(BUILD)/reports/congestion.txt
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/route_global.def IMAGE_PNG=$(BUILD)/route_global.png IMAGE_MEMORIES='$(MEMORIES)' openroad -exit -no_init \
	  flow/image.tcl > $(LOGS)/image_route_global.log 2>&1

# where each unit's registers stand, and the broadcast's reach from its group registers to the lanes
unit-placement: $(BUILD)/final.def scripts/unit_placement.py
	python3 scripts/unit_placement.py $< > $(BUILD)/reports/unit_placement.txt || { cat $(BUILD)/reports/unit_placement.txt; exit 1; }
	@cat $(BUILD)/reports/unit_placement.txt

check-floorplan: $(BUILD)/spares.def
	tclsh scripts/check_floorplan.tcl $< flow/settings.tcl $(BUILD)/synth.v
FORCE:

# sign-off
# Each level is built as far as the stream and the views, then signed off in full and put through the project's own
# checks on its final layout. Every check runs even when one before it fails, and the target fails if any did. The
# memory clock enable check reads only the RTL and the bench of the levels that share them, so it runs once. A level's own
# further checks (LEVEL_CHECKS in its level.mk) follow the common ones. With every level built, the released levels' final
# DEFs are compared with release 2.2's. A level named on
# the command line (make signoff LEVEL=nie_compact) is signed off alone.
# SIGNOFF_ARGS takes the command's release bars (--release) or its recording (--record), each in a run of its own.
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS := $(if $(filter command line,$(origin LEVEL)),$(LEVEL),$(LEVELS))
SIGNOFF_SUMMARY := build/signoff/summary.txt
OWN_CHECKS := check-floorplan xprop scan-sim networks flow-check equiv bus-tracks clock-tree model-check pin-order
OWN_CHECK_ARGS_xprop = XPROP_NETLIST=build/$$level/final.v
OWN_CHECK_ARGS_scan-sim := CHECK_STAGE=final
OWN_CHECK_ARGS_networks := CHECK_STAGE=final
OWN_CHECK_ARGS_flow-check := CHECK_STAGE=final
OWN_CHECK_ARGS_equiv := CHECK_STAGE=final

# what the level's sign-off configuration reads beside the layout and its views: the synthesized netlist (and, on a
# level with a patched RTL, its design description), which the layout of a metal-only level does not build
SIGNOFF_INPUTS ?= $(BUILD)/synth.v
.PHONY: signoff-inputs
signoff-inputs: $(SIGNOFF_INPUTS)

.PHONY: signoff levels level-checks level-fault-checks level-base level-function
signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY))
	@: > $(SIGNOFF_SUMMARY)
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "=== level $$level: build"; \
	  failed=""; \
	  if $(MAKE) LEVEL=$$level gds views signoff-inputs; then \
	    echo "=== level $$level: signoff"; \
	    signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out build/signoff/$$level || failed="$$failed signoff"; \
	    $(foreach check,$(OWN_CHECKS),echo "=== level $$level: $(check)"; \
	    $(MAKE) LEVEL=$$level $(check) $(OWN_CHECK_ARGS_$(check)) || failed="$$failed $(check)"; \
	    ) \
	    checks=$$($(MAKE) -s --no-print-directory LEVEL=$$level level-checks) || failed="$$failed level-checks"; \
	    for check in $$checks; do \
	      echo "=== level $$level: $$check"; \
	      $(MAKE) LEVEL=$$level $$check || failed="$$failed $$check"; \
	    done; \
	  else \
	    failed=" gds views signoff-inputs (the sign-off run and the own checks did not run)"; \
	  fi; \
	  if [ -n "$$failed" ]; then \
	    echo "level $$level: FAIL$$failed" >> $(SIGNOFF_SUMMARY); \
	    status=1; \
	  else \
	    echo "level $$level: pass, sign-off and every own check" >> $(SIGNOFF_SUMMARY); \
	  fi; \
	done; \
	echo "=== gate-check"; \
	if $(MAKE) gate-check; then \
	  echo "gate-check: pass" >> $(SIGNOFF_SUMMARY); \
	else \
	  echo "gate-check: FAIL" >> $(SIGNOFF_SUMMARY); \
	  status=1; \
	fi; \
	if [ "$(SIGNOFF_LEVELS)" = "$(LEVELS)" ]; then \
	  echo "=== def-compare"; \
	  if $(MAKE) def-compare; then \
	    echo "def-compare: pass" >> $(SIGNOFF_SUMMARY); \
	  else \
	    echo "def-compare: FAIL" >> $(SIGNOFF_SUMMARY); \
	    status=1; \
	  fi; \
	fi; \
	cat $(SIGNOFF_SUMMARY); \
	exit $$status

levels:
	@echo $(LEVELS)

# what a level's level.mk adds: its own checks beside the common ones (LEVEL_CHECKS), the runs that show those checks
# failing on a bad input (LEVEL_FAULT_CHECKS, run by CI), and the level whose routed database it starts from
level-checks:
	@echo $(LEVEL_CHECKS)

level-fault-checks:
	@echo $(LEVEL_FAULT_CHECKS)

level-base:
	@echo $(LEVEL_BASE)

# the sign-off groups that CI runs on a level with a design description of its own, beside level nie's function checks,
# and the constraints that its design description names
level-function:
	@echo $(LEVEL_FUNCTION)

.PHONY: constraints
constraints: $(FUNC_SDC) $(SHIFT_SDC)
