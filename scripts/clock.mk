CLOCK_CORNERS := SS TT FF
CLOCK_SPEF_SS := $(BUILD)/final.slow.spef
CLOCK_SPEF_TT := $(BUILD)/final.slow.spef
CLOCK_SPEF_FF := $(BUILD)/final.fast.spef
CLOCK_REPORT ?= $(BUILD)/reports/clock_tree.txt
CLOCK_PARTS := $(foreach corner,$(CLOCK_CORNERS),$(dir $(CLOCK_REPORT))clock_tree_$(corner).txt)
CLOCK_INPUTS := scripts/clock_tree.tcl flow/settings.tcl $(LEVEL_DIR)/settings.tcl flow/libraries.tcl flow/constraints.tcl \
  $(FUNC_SDC) $(BUILD)/final.odb $(wildcard $(LEVEL_DIR)/level.mk)
# clock pins of the level's memories in all, two on a register file and one on a fakeram
MEMORY_CLOCK_PINS ?= 38

# clock arrival at the tree's sinks, one corner a session
.PHONY: clock-tree
clock-tree: $(CLOCK_REPORT)
	@cat $<

$(dir $(CLOCK_REPORT))clock_tree_%.txt: $(CLOCK_INPUTS) $(BUILD)/final.slow.spef $(BUILD)/final.fast.spef
	@mkdir -p $(LOGS) $(@D)
	CLOCK_CORNER=$* CLOCK_SPEF=$(CLOCK_SPEF_$*) CLOCK_OUTPUT=$@ MEMORY_COUNTS='$(MEMORY_COUNTS)' \
	  MEMORY_CLOCK_PINS=$(MEMORY_CLOCK_PINS) FLOW_BUILD=$(BUILD) $(PNR_RUN) scripts/clock_tree.tcl \
	  > $(LOGS)/clock_tree_$*.log 2>&1 || { tail -20 $(LOGS)/clock_tree_$*.log; exit 1; }

$(CLOCK_REPORT): $(CLOCK_PARTS)
	@{ echo "clock arrival in ps, rising edge, midway between early and late"; \
	  echo "registers are flip-flops (memories and clock gates left out), memories the rclk, wclk and clk pins"; \
	  echo "pass-in and pass-out are the pass-through bus's first and second stage, among the registers too"; \
	  echo "lead is the registers' mean less the group's mean"; \
	  head -qn 1 $^; \
	  echo; \
	  printf "%-6s %-9s %-10s %5s %8s %8s %8s %8s %8s\n" corner clock sinks pins min mean max max-min lead; \
	  tail -qn +2 $^; } > $@

# the check on a bad input, one memory fewer expected than the layout holds (CHECK_FAULT and expect_failure in
# scripts/checks.mk)
.PHONY: clock-tree-fault
clock-tree-fault: $(CLOCK_INPUTS) $(BUILD)/final.slow.spef
	@mkdir -p $(CHECK_FAULT)
	@$(call expect_failure,count short,CLOCK_CORNER=SS CLOCK_SPEF=$(BUILD)/final.slow.spef \
	  CLOCK_OUTPUT=$(CHECK_FAULT)/clock_tree_SS.txt MEMORY_COUNTS='$(SHORT_COUNTS)' MEMORY_CLOCK_PINS=$(MEMORY_CLOCK_PINS) \
	  FLOW_BUILD=$(BUILD) $(PNR_RUN) scripts/clock_tree.tcl,$(CHECK_FAULT)/clock_tree_short.log,clock pins. expected)
	@echo "clock-tree-fault: the clock tree check fails on a memory count one short"
