# ------------------------------------------------------------------
# synth.mk  -  ORFS synthesis into build/flow
# ------------------------------------------------------------------

ORFS_CONFIG  = $(CURDIR)/flow/config.mk
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/bbrx/base
ORFS_LOGS    = $(FLOW_DIR)/orfs/logs/ihp-sg13g2/bbrx/base
ORFS_REPORTS = $(FLOW_DIR)/orfs/reports/ihp-sg13g2/bbrx/base
ORFS         = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ORFS_CONFIG) NUM_CORES=$(THREADS)

RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS = design.json $(RTL_FILES) constraints/bbrx_func.sdc \
               flow/config.mk flow/synth.tcl flow/synth.mk $(CELLS_DIR)/dont_use.txt
SYNTH_TOOLS := $(shell yosys -V) $(shell openroad -version 2>/dev/null) $(FLOW_HOME)
SYNTH_OUT    = $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth.sdc $(FLOW_DIR)/1_synth.odb

.PHONY: synth
synth: $(SYNTH_OUT)

$(FLOW_DIR)/synth.sha256: $(CELLS_DIR)/dont_use.txt FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_TOOLS))

# ORFS judges its own steps by date, so its synthesis results are cleared first
$(SYNTH_OUT) &: $(FLOW_DIR)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_DIR)/1_synth.odb
	cp constraints/bbrx_func.sdc $(FLOW_DIR)/1_synth.sdc
	cp $(ORFS_LOGS)/1_1_yosys_canonicalize.log $(FLOW_DIR)/1_synth_elaborate.log
	cp $(ORFS_LOGS)/1_2_yosys.log $(FLOW_DIR)/1_synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt
