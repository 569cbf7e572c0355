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

# ----------------------------------------------------------------
# Netlist difference
# ----------------------------------------------------------------

# Registers added, and register, clock-gate and macro pins whose function
# changed, by random simulation of both netlists; the plan lists the cones to
# copy into the layout
SLOW_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO1_PLAN    = $(ECO1_FLOW)/eco1_plan.tcl

$(ECO1_PLAN): $(FLOW_DIR)/1_synth.v $(ECO1_SYNTH) scripts/eco_diff.py
	@mkdir -p $(ECO1_FLOW)/reports
	$(PYTHON) scripts/eco_diff.py --old $(FLOW_DIR)/1_synth.v --new $(ECO1_SYNTH) --liberty $(SLOW_LIBERTY) \
	  --plan $@ --report $(ECO1_FLOW)/reports/eco1_diff.rpt

# ----------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------

# The patch starts from the signed-off 1.0 database and its parasitics and
# ends routed, repaired and checked; the 1.0 final stage then runs unchanged
# on it in the ECO's own build folder
ECO1_RUN          = FLOW_BUILD=$(ECO1_FLOW) FLOW_NETLIST=$(ECO1_SYNTH) $(RUN_OPENROAD)
ECO1_INPUTS       = $(FLOW_SCRIPTS) flow/eco1.tcl $(ECO1_PLAN) $(FLOW_DIR)/7_final.odb \
                    $(FLOW_DIR)/7_final_slow.spef $(FLOW_DIR)/7_final_fast.spef $(FLOW_DIR)/reports/scan_chains.txt \
                    $(FLOW_SDC) $(FLOW_DONT_USE)
ECO1_FINAL_INPUTS = $(FLOW_SCRIPTS) flow/final.tcl flow/stream.py $(ECO1_FLOW)/6_eco.odb $(FLOW_SDC) $(FLOW_CLOCK_CELLS)

.PHONY: eco1 eco1-patch
eco1-patch: $(ECO1_FLOW)/6_eco.odb
eco1:       $(ECO1_FLOW)/7_final.odb $(ECO1_FLOW)/7_final.gds

# The placement stage writes the chain list, and the final stage the
# parasitics, of the start database
$(FLOW_DIR)/reports/scan_chains.txt: $(FLOW_DIR)/4_place.odb ;
$(FLOW_DIR)/7_final_slow.spef $(FLOW_DIR)/7_final_fast.spef: $(FLOW_DIR)/7_final.odb ;

$(ECO1_FLOW)/6_eco.inputs: $(ECO1_INPUTS) FORCE
	$(call inputs_hash,$(ECO1_INPUTS))

$(ECO1_FLOW)/7_final.inputs: $(ECO1_FINAL_INPUTS) FORCE
	$(call inputs_hash,$(ECO1_FINAL_INPUTS))

$(ECO1_FLOW)/6_eco.odb: $(ECO1_FLOW)/6_eco.inputs
	@mkdir -p $(ECO1_FLOW)/logs
	$(ECO1_RUN) -log $(ECO1_FLOW)/logs/6_eco.log flow/eco1.tcl

$(ECO1_FLOW)/7_final.odb $(ECO1_FLOW)/7_final.gds &: $(ECO1_FLOW)/7_final.inputs
	@mkdir -p $(ECO1_FLOW)/logs
	$(ECO1_RUN) -log $(ECO1_FLOW)/logs/7_final.log flow/final.tcl

# ----------------------------------------------------------------
# Targets, scan and audit on the ECO's database
# ----------------------------------------------------------------

# The project's target scripts as on 1.0, pointed at the ECO's final files.
# The floorplan check reads the chains and keep-outs of the final database
# against the 1.0 floorplan, which the ECO keeps.
ECO1_TARGET_FILES = FINAL_ODB=$(ECO1_FLOW)/7_final.odb FINAL_NETLIST=$(ECO1_FLOW)/7_final.v \
                    FINAL_SPEF_SLOW=$(ECO1_FLOW)/7_final_slow.spef FINAL_SPEF_TYPICAL=$(ECO1_FLOW)/7_final_typ.spef \
                    TARGET_BUILD=$(ECO1_DIR)/targets CHECK_PLACED_DB=$(ECO1_FLOW)/7_final.odb

.PHONY: eco1-targets eco1-port-slack eco1-scan-shift eco1-audit eco1-picture
eco1-targets:
	$(MAKE) --no-print-directory targets $(ECO1_TARGET_FILES)

eco1-port-slack:
	$(MAKE) --no-print-directory port-slack $(ECO1_TARGET_FILES) FLOW_BUILD=$(ECO1_FLOW)

eco1-scan-shift: $(ECO1_FLOW)/7_final.odb
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO1_FLOW)/7_final.v --chains $(ECO1_FLOW)/reports/scan_chains.txt \
	  --out $(ECO1_DIR)/scan_shift

eco1-audit: $(CELL_LISTS) $(ECO1_FLOW)/7_final.odb
	$(AUDIT) $(ECO1_SYNTH) $(sort $(wildcard $(ECO1_FLOW)/[2-7]_*.odb))

# The picture of the ECO's final database. FLOW_BUILD is set for the script
# alone: on make's command line it would point the 1.0 stage rules at the
# ECO's folder and run the whole flow there.
ECO1_PICTURE_INPUTS = $(FLOW_SCRIPTS) flow/picture.tcl flow/picture.py $(ECO1_FLOW)/7_final.odb

$(ECO1_FLOW)/reports/layout.inputs: $(ECO1_PICTURE_INPUTS) FORCE
	$(call inputs_hash,$(ECO1_PICTURE_INPUTS))

$(ECO1_FLOW)/reports/layout.png: $(ECO1_FLOW)/reports/layout.inputs
	@mkdir -p $(ECO1_FLOW)/logs
	FLOW_BUILD=$(ECO1_FLOW) $(RUN_OPENROAD) -log $(ECO1_FLOW)/logs/picture.log flow/picture.tcl

eco1-picture: $(ECO1_FLOW)/reports/layout.png

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

# The ECO's patched sources through the lock, design and bench checks
.PHONY: eco1-bench
eco1-bench: $(ECO1_DESIGN)
	signoff run signoff/bbrx_eco1.toml --only lock,design,bench --out build/signoff/eco1-bench

ci: eco1-bench

# ----------------------------------------------------------------
# Netlist difference on known inputs
# ----------------------------------------------------------------

# The frozen netlist against itself gives an empty plan, and a patched
# netlist with one register moved to another clock must stop the difference
ECO_DIFF_CASE = tests/cases/eco_diff_clock_change

.PHONY: eco-diff-selftest
eco-diff-selftest: $(FLOW_DIR)/1_synth.v $(ECO1_SYNTH)
	@mkdir -p $(ECO1_DIR)/selftest
	$(PYTHON) scripts/eco_diff.py --old $(FLOW_DIR)/1_synth.v --new $(FLOW_DIR)/1_synth.v --liberty $(SLOW_LIBERTY) \
	  --plan $(ECO1_DIR)/selftest/same_plan.tcl --report $(ECO1_DIR)/selftest/same.rpt
	@grep -q ", 0 changed, 0 registers added, 0 gates copied" $(ECO1_DIR)/selftest/same.rpt \
	  || { echo "eco-diff-selftest: the frozen netlist against itself gave a difference"; exit 1; }
	$(PYTHON) $(ECO_DIFF_CASE)/mutate.py $(ECO1_SYNTH) $(ECO1_DIR)/selftest/clock_change.v
	@status=0; $(PYTHON) scripts/eco_diff.py --old $(FLOW_DIR)/1_synth.v --new $(ECO1_DIR)/selftest/clock_change.v \
	  --liberty $(SLOW_LIBERTY) --plan $(ECO1_DIR)/selftest/clock_plan.tcl --report $(ECO1_DIR)/selftest/clock.rpt \
	  > $(ECO1_DIR)/selftest/clock.log 2>&1 || status=$$?; cat $(ECO1_DIR)/selftest/clock.log; \
	if [ $$status -eq 0 ]; then echo "eco-diff-selftest: a changed clock passed"; exit 1; fi; \
	grep -qxF "$$(cat $(ECO_DIFF_CASE)/expected)" $(ECO1_DIR)/selftest/clock.log \
	  || { echo "eco-diff-selftest: no '$$(cat $(ECO_DIFF_CASE)/expected)'"; exit 1; }
	@echo "eco-diff-selftest: an empty difference on the same netlist, and a stop on a changed clock"

ci: eco-diff-selftest
