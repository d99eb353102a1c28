# hand-off timing models against the block's own timing

MODEL_CORNERS := slow fast
MODEL_PORTS := smp_valid smp_i[7] smp_subband[2] wgt_valid wgt_data[100] rdo_req_valid rdo_valid rdo_i[13] pt_in_valid \
  pt_in_data[300] pt_out_valid pt_out_data[300] cfg_req cfg_wdata[9] cfg_ack cfg_rdata[9]
# Reading the load axis between its points leaves up to 0.5 ps between model and block. The smallest fault seen, the
# port's own wire left out of the load, moved an arc by 1.8 ps.
MODEL_TOLERANCE := 1.0
MODEL_LIBS := $(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/$(HANDOFF_CELL)_$(corner).lib)

.PHONY: model-check
model-check: $(MODEL_LIBS) $(BUILD)/views/func.sdc scripts/model_check.tcl scripts/model_check.py
	@mkdir -p $(LOGS) $(BUILD)/reports
	@for corner in $(MODEL_CORNERS); do \
	  echo "model check, $$corner corner"; \
	  rm -f $(BUILD)/reports/model_block_$$corner.txt; \
	  MODEL_CORNER=$$corner MODEL_SDC=$(BUILD)/views/func.sdc MODEL_PORTS='$(MODEL_PORTS)' \
	  MODEL_OUTPUT=$(BUILD)/reports/model_block_$$corner.txt FLOW_BUILD=$(BUILD) $(PNR_RUN) scripts/model_check.tcl \
	    > $(LOGS)/model_check_$$corner.log 2>&1 || { tail -20 $(LOGS)/model_check_$$corner.log; exit 1; }; \
	done
	python3 scripts/model_check.py --cell $(HANDOFF_CELL) --ports '$(MODEL_PORTS)' --early-note '$(MODEL_EARLY_NOTE)' \
	  --tolerance $(MODEL_TOLERANCE) \
	  $(foreach corner,$(MODEL_CORNERS),--corner $(corner) $(HANDOFF)/$(HANDOFF_CELL)_$(corner).lib $(BUILD)/reports/model_block_$(corner).txt) \
	  > $(BUILD)/reports/model_check.txt || { grep -h "^miss\|^MODEL" $(BUILD)/reports/model_check.txt; exit 1; }
	@tail -2 $(BUILD)/reports/model_check.txt
