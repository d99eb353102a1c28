# read-back of the hand-off views
# Every view is read back once by the router and KLayout. Each check runs even when one before it fails, and the
# stamp is written only when all passed.
READBACK_REPORT := $(BUILD)/reports/views_readback.txt
READBACK_RUN = FLOW_BUILD=$(BUILD) READBACK_VIEWS=$(HANDOFF) READBACK_CELL=$(HANDOFF_CELL) \
  READBACK_OUTPUT=$(BUILD)/readback $(PNR_RUN) scripts/views_check.tcl

# one router session, then the scan of its log
readback_session = $(2) $(READBACK_RUN) > $(LOGS)/readback_$(1).log 2>&1 || status=1; \
  READBACK_CHECK=log READBACK_LOG=$(LOGS)/readback_$(1).log $(READBACK_RUN) > $(LOGS)/readback_$(1)_scan.log 2>&1 \
    || status=1; \
  grep -h '^readback' $(LOGS)/readback_$(1).log $(LOGS)/readback_$(1)_scan.log >> $(READBACK_REPORT);

.PHONY: views-check
views-check: $(HANDOFF)/readback.ok

$(HANDOFF)/readback.ok: $(VIEWS) scripts/views_check.tcl scripts/views_gds.py scripts/views.mk flow/settings.tcl \
  $(LEVEL_DIR)/settings.tcl flow/libraries.tcl
	@mkdir -p $(LOGS) $(BUILD)/reports
	@rm -f $@
	@: > $(READBACK_REPORT)
	@status=0; \
	$(call readback_session,model_slow,READBACK_CHECK=model READBACK_CORNER=slow) \
	$(call readback_session,model_fast,READBACK_CHECK=model READBACK_CORNER=fast) \
	$(call readback_session,netlist,READBACK_CHECK=netlist) \
	$(call readback_session,spef_slow,READBACK_CHECK=netlist READBACK_SPEF=slow) \
	$(call readback_session,spef_fast,READBACK_CHECK=netlist READBACK_SPEF=fast) \
	$(call readback_session,sdc_func,READBACK_CHECK=netlist READBACK_MODE=func) \
	$(call readback_session,sdc_shift,READBACK_CHECK=netlist READBACK_MODE=shift) \
	$(KLAYOUT_PYTHON) scripts/views_gds.py $(HANDOFF)/$(HANDOFF_CELL).gds $(HANDOFF)/$(HANDOFF_CELL).lef $(HANDOFF_CELL) \
	  > $(LOGS)/readback_gds.log 2>&1 \
	  || { echo "readback gds: exit $$?" >> $(LOGS)/readback_gds.log; status=1; }; \
	grep -h '^readback' $(LOGS)/readback_gds.log >> $(READBACK_REPORT); \
	if [ $$status = 0 ]; then echo "readback: pass" >> $(READBACK_REPORT); else echo "readback: FAIL" >> $(READBACK_REPORT); fi; \
	cat $(READBACK_REPORT); \
	[ $$status = 0 ] && touch $@

# footprint against an earlier release's abstract
# FOOTPRINT_REFERENCE names that release's LEF, built from its own checkout. The macro must carry the level's own
# hand-off cell name, which is the reference's unless the level renames its cell.
.PHONY: footprint
footprint: $(HANDOFF)/$(HANDOFF_CELL).lef scripts/lef_footprint.py
	@test -n "$(FOOTPRINT_REFERENCE)" || { echo "footprint: FOOTPRINT_REFERENCE names no LEF"; exit 1; }
	@test -f "$(FOOTPRINT_REFERENCE)" || { echo "footprint: no reference LEF $(FOOTPRINT_REFERENCE)"; exit 1; }
	python3 scripts/lef_footprint.py --cell $(HANDOFF_CELL) $(FOOTPRINT_REFERENCE) $<

# pin edges and order against the released level's abstract
# The positions may differ, so the check compares each pin's edge and layers and the order along each edge. The
# reference is level nie's hand-off LEF unless PIN_ORDER_REFERENCE names another.
PIN_ORDER_REFERENCE ?= build/nie/handoff/$(call handoff_cell,nie).lef
.PHONY: pin-order
pin-order: $(HANDOFF)/$(HANDOFF_CELL).lef scripts/lef_footprint.py
	@mkdir -p $(BUILD)/reports
	@test -f $(PIN_ORDER_REFERENCE) || { echo "pin order: no reference LEF $(PIN_ORDER_REFERENCE) (make views LEVEL=nie)"; exit 1; }
	@status=0; python3 scripts/lef_footprint.py --pin-order $(PIN_ORDER_REFERENCE) $< > $(BUILD)/reports/pin_order.txt 2>&1 \
	  || status=1; cat $(BUILD)/reports/pin_order.txt; exit $$status
