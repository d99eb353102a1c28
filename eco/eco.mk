# release 2.2: CONTROL.bypass, a metal-only change on the routed database of release 2.0, level nie_eco2
# The patches in eco/ are applied to a copy of the RTL and the bench. The level's stages bind the patch netlist to
# spare cells of level nie's final database and route the changed nets. Everything after the stages (extraction,
# stream, views and checks) is the flow's own, run with LEVEL=nie_eco2.
ECO := nie_eco2
ECO_BUILD := build/$(ECO)
ECO_BASE := build/nie
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/*.rst tests/xprop/*.sv)
ECO_STAGES := edit route final
ECO_COMMON := flow/settings.tcl flow/levels/nie/settings.tcl flow/levels/$(ECO)/settings.tcl flow/libraries.tcl $(TOOL_FILES)
ECO_PATCH := eco/control_patch.v eco/control_ports.tsv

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

$(ECO_BUILD)/rtl/%.sv $(ECO_BUILD)/tb/%.sv $(ECO_BUILD)/tests/xprop/%.sv: $(ECO_BUILD)/design.json ;

# the start: level nie's final database, built by its own flow
ifneq ($(LEVEL),nie)
$(ECO_BASE)/final.odb $(ECO_BASE)/final.gds $(ECO_BASE)/final.v $(ECO_BASE)/spares.def: FORCE
	$(MAKE) LEVEL=nie $@
endif

# stages
ECO_INPUTS_edit := eco/edit.tcl $(ECO_PATCH) $(ECO_COMMON) $(TIMED_INPUTS) $(ECO_BASE)/final.odb
ECO_INPUTS_route := eco/route.tcl $(ECO_COMMON) $(TIMED_INPUTS) $(ECO_BUILD)/edit.odb
ECO_INPUTS_final := eco/final.tcl $(ECO_COMMON) $(TIMED_INPUTS) $(ECO_BUILD)/route.odb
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

# the scan chains are those of the start
$(ECO_BUILD)/scan_chains.tsv: $(ECO_BASE)/final.odb
	@mkdir -p $(@D)
	cp $(ECO_BASE)/scan_chains.tsv $@

# The floorplan check reads the placed DEF before the tree and fill. This level has none of its own, and the sign-off's
# frozen check holds its cells where nie's stand, so the check reads nie's.
$(ECO_BUILD)/spares.def: $(ECO_BASE)/spares.def
	cp $< $@

# The patch's four flip-flops are spares under their spare names in the routed netlist. The equivalence check pairs
# registers by name first, so it reads a copy in which these four carry their registers' names from the patched RTL's
# synthesis. Only instance names differ from the routed netlist; a wrong map leaves the check without a proof.
ECO_REGISTERS := eco/control_registers.tsv eco/name_registers.py

$(ECO_BUILD)/equiv_named.v: $(ECO_BUILD)/final.v $(ECO_BUILD)/synth.v $(ECO_REGISTERS)
	python3 eco/name_registers.py $< $(ECO_BUILD)/synth.v eco/control_registers.tsv $(ECO_BUILD)/reports/eco_spares.tsv $@

# proof of the patch netlist before it is bound to spares
# The patch is applied to nie's final netlist with new cells in place of spares, and the result is proved against the
# patched RTL, register by register.
.PHONY: eco-copy eco-prove eco-report eco-equiv-fault eco-wire-length
eco-copy: $(ECO_BUILD)/design.json

$(ECO_BUILD)/prove/patched.v: $(ECO_BASE)/final.v $(ECO_BUILD)/synth.v $(ECO_PATCH) $(ECO_REGISTERS) eco/patch_netlist.py
	@mkdir -p $(@D)
	python3 eco/patch_netlist.py $< $(ECO_PATCH) $(@D)/patched_cells.v
	python3 eco/name_registers.py $(@D)/patched_cells.v $(ECO_BUILD)/synth.v eco/control_registers.tsv - $@

eco-prove: $(ECO_BUILD)/prove/patched.v
	$(MAKE) LEVEL=$(ECO) equiv EQUIV_NETLIST=$< EQUIV_WORK=$(ECO_BUILD)/prove/equiv

# the check on a bad input: the routed netlist with the tone's and the z-out's copies swapped in the map must not pass
$(ECO_BUILD)/fault/swapped.v: $(ECO_BUILD)/final.v $(ECO_BUILD)/synth.v $(ECO_REGISTERS)
	@mkdir -p $(@D)
	awk -F '\t' -v OFS='\t' '$$1 == "tone_bypass_q" { $$1 = "zout_bypass_q"; print; next } $$1 == "zout_bypass_q" { $$1 = "tone_bypass_q" } \
	  { print }' eco/control_registers.tsv > $(@D)/swapped_registers.tsv
	python3 eco/name_registers.py $< $(ECO_BUILD)/synth.v $(@D)/swapped_registers.tsv $(ECO_BUILD)/reports/eco_spares.tsv $@

eco-equiv-fault: $(ECO_BUILD)/fault/swapped.v
	@if $(MAKE) LEVEL=$(ECO) equiv EQUIV_NETLIST=$< EQUIV_WORK=$(ECO_BUILD)/fault/equiv; then \
	  echo "eco-equiv-fault: the netlist with two registers swapped in the map passed"; exit 1; \
	else \
	  echo "eco-equiv-fault: the netlist with two registers swapped in the map fails the check"; \
	fi

# the stage's figures
eco-report: $(ECO_BUILD)/final.odb
	@cat $(ECO_BUILD)/reports/eco_edit.txt $(ECO_BUILD)/reports/eco_route.txt $(ECO_BUILD)/reports/eco_final.txt
	@column -t -s "$$(printf '\t')" $(ECO_BUILD)/reports/eco_spares.tsv

# wire length of the level against its start, in all and on the nets that the stage routed again
eco-wire-length: $(ECO_BUILD)/final.def $(ECO_BASE)/final.def eco/wire_length.py
	python3 eco/wire_length.py $(ECO_BASE)/final.def $(ECO_BUILD)/final.def $(ECO_BUILD)/reports/eco_nets.txt \
	  | tee $(ECO_BUILD)/reports/eco_wire_length.txt
