# equivalence of a layout netlist with the RTL
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 600
EQUIV_JOB := tools/equiv.yaml
EQUIV_UNCOMPARED := scan_out
EQUIV_STAGES = $(BUILD)/synth_stages
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

# the libraries of synthesis, memories last
EQUIV_LIBS = $(foreach vt,L R SL,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(foreach memory,$(MEMORIES),$(EQUIV_LIB_DIR)/$(memory).lib)

EQUIV_CHECK = EQUIV_TOP=$(TOP) EQUIV_PARAMS="BEAMS=$(BEAMS)" EQUIV_FILES="$(RTL_FILES)" EQUIV_LIBS="$(strip $(EQUIV_LIBS))" \
  EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_JOB=$(EQUIV_JOB) \
  EQUIV_UNCOMPARED="$(EQUIV_UNCOMPARED)" EQUIV_STAGES=$(EQUIV_STAGES) SYNTH=$(SYNTH) EQUIV_RUN="$(EQUIV_RUN)" bash tools/equiv.sh
