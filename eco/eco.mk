# release 1.2: the counter clear, as an ECO on the routed database of release 1.1
# The patches in eco/ are applied to a copy of the RTL and the benches, and the ECO's stages read the final database
# that the flow builds from the unpatched RTL. Checks on the ECO run in a second make with BUILD set to its folder.
ECO := nie_eco1
ECO_BUILD := build/$(ECO)
ECO_BASE := build/$(DESIGN)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/*.rst tests/xprop/*.sv)
ECO_STAGES := edit route final
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) RTL_FILES="$(sort $(wildcard $(ECO_BUILD)/rtl/*.sv))"

ECO_INPUTS_edit := eco/edit.tcl $(COMMON_INPUTS) $(TIMED_INPUTS) $(ECO_BASE)/final.odb
ECO_INPUTS_route := eco/route.tcl $(COMMON_INPUTS) $(TIMED_INPUTS) $(ECO_BUILD)/edit.odb
ECO_INPUTS_final := eco/final.tcl $(COMMON_INPUTS) $(TIMED_INPUTS) $(ECO_BUILD)/route.odb
ECO_STAMPS := $(foreach stage,$(ECO_STAGES),$(ECO_BUILD)/stamps/eco_$(stage).sum)

$(ECO_STAMPS): $(ECO_BUILD)/stamps/eco_%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach stage,$(ECO_STAGES),$(eval $(ECO_BUILD)/stamps/eco_$(stage).sum: $(ECO_INPUTS_$(stage))))

$(foreach stage,$(ECO_STAGES),$(ECO_BUILD)/$(stage).odb): $(ECO_BUILD)/%.odb: $(ECO_BUILD)/stamps/eco_%.sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_BASE=$(ECO_BASE) FLOW_BUILD=$(ECO_BUILD) $(PNR_RUN) eco/$*.tcl > $(ECO_BUILD)/logs/eco_$*.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/eco_$*.log; exit 1; }

$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.odb ;

# The scan chains are those of the start database.
$(ECO_BUILD)/scan_chains.tsv: $(ECO_BASE)/scan_chains.tsv
	@mkdir -p $(@D)
	cp $< $@

# floorplan and scan targets on the ECO's routed DEF
$(ECO_BUILD)/reports/floorplan.txt: $(ECO_BUILD)/final.def $(ECO_BUILD)/synth.v scripts/check_floorplan.tcl flow/settings.tcl
	tclsh scripts/check_floorplan.tcl $< flow/settings.tcl $(ECO_BUILD)/synth.v > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

# the clear's network at the slow corner
$(ECO_BUILD)/reports/networks_clear.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.slow.spef eco/clear_network.tcl
	FLOW_BUILD=$(ECO_BUILD) $(PNR_RUN) eco/clear_network.tcl > $(ECO_BUILD)/logs/clear_network.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/clear_network.log; exit 1; }

# patched copy
$(ECO_BUILD)/stamps/copy.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPIED) $(ECO_PATCHES) eco/design.py design.json > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/copy.sum
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/tests
	mkdir -p $(ECO_BUILD)/tests
	cp -r rtl tb $(ECO_BUILD)/
	cp -r tests/xprop $(ECO_BUILD)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD) < $$patch || exit 1; done
	python3 eco/design.py design.json $(ECO_BUILD) > $@

.PHONY: eco eco-copy eco-views eco-signoff eco-flow-check eco-equiv eco-picture
eco-copy: $(ECO_BUILD)/design.json

# the patched RTL synthesized, for equivalence and sign-off, then the ECO to the stream and the extraction
eco: $(ECO_BUILD)/design.json $(ECO_BASE)/final.odb
	$(ECO_MAKE) $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v $(ECO_BUILD)/final.slow.spef \
	  $(ECO_BUILD)/final.gds
	@cat $(ECO_BUILD)/reports/eco_edit.txt $(ECO_BUILD)/reports/eco_route.txt $(ECO_BUILD)/reports/eco_final.txt

eco-views: eco
	$(ECO_MAKE) views

# sign-off of the ECO and the project's own checks on its database, each run even when one before it fails
eco-signoff: eco-views
	status=0; \
	signoff run signoff/$(ECO).toml $(SIGNOFF_ARGS) --out build/signoff/$(ECO) || status=1; \
	$(ECO_MAKE) xprop XPROP_NETLIST=$(ECO_BUILD)/final.v XPROP_BENCH=$(ECO_BUILD)/tests/xprop/nie_xprop_tb.sv || status=1; \
	$(ECO_MAKE) scan-sim CHECK_STAGE=final || status=1; \
	$(ECO_MAKE) networks CHECK_STAGE=final || status=1; \
	$(ECO_MAKE) $(ECO_BUILD)/reports/networks_clear.txt && cat $(ECO_BUILD)/reports/networks_clear.txt || status=1; \
	$(ECO_MAKE) $(ECO_BUILD)/reports/floorplan.txt && tail -3 $(ECO_BUILD)/reports/floorplan.txt || status=1; \
	$(ECO_MAKE) flow-check CHECK_STAGE=final || status=1; \
	$(ECO_MAKE) equiv CHECK_STAGE=final || status=1; \
	$(ECO_MAKE) bus-tracks || status=1; \
	$(ECO_MAKE) clock-tree || status=1; \
	$(ECO_MAKE) model-check || status=1; \
	$(ECO_MAKE) gate-check GATE_RTL="$(sort $(wildcard $(ECO_BUILD)/rtl/*.sv))" GATE_BENCH="$(ECO_BUILD)/tb/nie_model.sv $(ECO_BUILD)/tb/nie_tb.sv" || status=1; \
	exit $$status

# for CI: the flow's gate and the equivalence proof on the ECO's database
eco-flow-check: eco
	$(ECO_MAKE) flow-check CHECK_STAGE=final

eco-equiv: eco
	$(ECO_MAKE) equiv CHECK_STAGE=final

# picture of the ECO's cells (red) beside the counters' flip-flops (green), the other cells and the memories
ECO_PICTURE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)
eco-picture: $(ECO_BUILD)/final.def eco/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) eco/picture.py $< $(ECO_BUILD)/eco.png $(ECO_PICTURE_LEFS)
	convert $(ECO_BUILD)/eco.png -colors 16 PNG8:doc/eco.png

# make views builds the hand-off views of both releases, 1.2's from the ECO's database
ifneq ($(BUILD),$(ECO_BUILD))
views: eco-views
endif
