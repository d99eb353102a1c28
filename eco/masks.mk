# mask layers of release 2.2 against release 2.0's stream, the check that the comparison catches a moved cell, and
# the picture of the spares that the change uses
.PHONY: eco-masks eco-masks-fault eco-picture

eco-masks: $(ECO_BASE)/final.gds $(ECO_BUILD)/final.gds eco/mask_diff.py
	@mkdir -p $(ECO_BUILD)/reports
	$(KLAYOUT_PYTHON) eco/mask_diff.py $(ECO_BASE)/final.gds $(ECO_BUILD)/final.gds > $(ECO_BUILD)/reports/masks.txt; \
	  status=$$?; cat $(ECO_BUILD)/reports/masks.txt; exit $$status

# A copy of release 2.0's stream with spare_00_inv moved by one site must fail the comparison on its base layers.
ECO_FAULT := $(ECO_BUILD)/masks_fault
eco-masks-fault: $(ECO_BASE)/final.gds $(ECO_BASE)/final.def eco/mask_diff.py
	@mkdir -p $(ECO_FAULT)
	$(KLAYOUT_PYTHON) eco/mask_diff.py --move-instance spare_00_inv --step 0.054 --def $(ECO_BASE)/final.def \
	  $(ECO_BASE)/final.gds $(ECO_FAULT)/moved.gds
	$(KLAYOUT_PYTHON) eco/mask_diff.py $(ECO_BASE)/final.gds $(ECO_FAULT)/moved.gds > $(ECO_FAULT)/masks.txt; \
	  status=$$?; cat $(ECO_FAULT)/masks.txt; \
	  if [ $$status -eq 0 ]; then echo "eco-masks-fault: the moved cell passed the comparison"; exit 1; fi; \
	  grep -q '^FAIL base layers changed' $(ECO_FAULT)/masks.txt \
	    || { echo "eco-masks-fault: the comparison failed without a base layer listed"; exit 1; }
	@echo "eco-masks-fault: the moved cell fails the comparison on its base layers"

# picture of the used spares (red) among all spares (amber), the other cells and the memories
ECO_PICTURE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)
eco-picture: $(ECO_BUILD)/final.def $(ECO_BUILD)/reports/eco_spares.tsv eco/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) eco/picture.py $(ECO_BUILD)/final.def \
	  $(ECO_BUILD)/reports/eco_spares.tsv $(ECO_BUILD)/layout_eco2.png $(ECO_PICTURE_LEFS)
	convert $(ECO_BUILD)/layout_eco2.png -colors 16 PNG8:doc/layout_eco2.png
