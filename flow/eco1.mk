# ----------------------------------------------------------------
# eco1.mk  -  release 1.1 functional ECO on the 1.0 layout
# ----------------------------------------------------------------

ECO1_DIR      = build/eco1
ECO1_SRC      = $(ECO1_DIR)/src
ECO1_FLOW     = $(ECO1_DIR)/flow
ECO1_PATCHES  = eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_DESIGN   = $(ECO1_DIR)/design.json

# ----------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------

# The frozen sources are copied as they stand and patched in the copy. The
# copy keeps the project's layout, so that its own design.json serves the
# synthesis, and a second one with paths from the project's root serves
# sign-off.
BENCH_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO1_FROZEN   = design.json $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.svh) \
                constraints/bbrx_func.sdc flow/config.mk flow/synth.tcl

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO1_DESIGN)

$(ECO1_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO1_FROZEN) $(ECO1_PATCHES) flow/eco1.mk scripts/eco_design.py)

$(ECO1_DESIGN): $(ECO1_DIR)/src.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/build
	cp --parents $(ECO1_FROZEN) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch; done
	ln -s $(CURDIR)/$(CELLS_DIR) $(ECO1_SRC)/build/cells
	$(PYTHON) scripts/eco_design.py --design $(ECO1_SRC)/design.json --prefix $(ECO1_SRC) --out $@

# ----------------------------------------------------------------
# Synthesis of the patched sources
# ----------------------------------------------------------------

# The flow's own synthesis script and settings, run in the copy
ECO1_ORFS         = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO1_SRC)/flow/config.mk \
                    NUM_CORES=$(THREADS)
ECO1_ORFS_RESULTS = $(ECO1_SRC)/build/flow/orfs/results/ihp-sg13g2/bbrx/base
ECO1_ORFS_LOGS    = $(ECO1_SRC)/build/flow/orfs/logs/ihp-sg13g2/bbrx/base
ECO1_SYNTH        = $(ECO1_FLOW)/1_synth.v

eco1-synth: $(ECO1_SYNTH)

$(ECO1_FLOW)/synth.sha256: $(ECO1_DESIGN) $(CELLS_DIR)/dont_use.txt FORCE
	$(call stamp,$(ECO1_SRC)/design.json $(ECO1_SRC)/rtl/*.sv $(ECO1_SRC)/constraints/*.sdc $(ECO1_SRC)/flow/* \
	  $(CELLS_DIR)/dont_use.txt,$(SYNTH_TOOLS))

$(ECO1_SYNTH): $(ECO1_FLOW)/synth.sha256
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) synth
	mkdir -p $(ECO1_FLOW)/logs
	cp $(ECO1_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ECO1_ORFS_LOGS)/1_2_yosys.log $(ECO1_FLOW)/logs/1_synth.log
