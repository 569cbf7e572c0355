# ----------------------------------------------------------------
# eco2.mk  -  release 1.4 metal-only change on release 1.3
# ----------------------------------------------------------------

ECO2_DIR      = build/eco2
ECO2_SRC      = $(ECO2_DIR)/src
ECO2_FLOW     = $(ECO2_DIR)/flow
ECO2_VIEWS    = $(ECO2_DIR)/views
ECO2_PATCHES  = eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch
ECO2_DESIGN   = $(ECO2_DIR)/design.json

# ----------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------

# The frozen sources with both releases' patches, in the order they were
# made. A second copy leaves out the 1.4 RTL patch, so that the 1.4 bench
# runs on release 1.3's function.
ECO2_BASE_DIR    = $(ECO2_DIR)/base
ECO2_BASE_SRC    = $(ECO2_BASE_DIR)/src
ECO2_BASE_DESIGN = $(ECO2_BASE_DIR)/design.json
ECO2_BASE_PATCHES = eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_bench.patch

.PHONY: eco2-src eco2-base-src eco2-synth
eco2-src:      $(ECO2_DESIGN)
eco2-base-src: $(ECO2_BASE_DESIGN)

$(ECO2_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO1_FROZEN) $(ECO2_PATCHES) flow/eco2.mk scripts/eco_design.py)

$(ECO2_BASE_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO1_FROZEN) $(ECO2_BASE_PATCHES) flow/eco2.mk scripts/eco_design.py)

$(ECO2_DESIGN): $(ECO2_DIR)/src.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/build
	cp --parents $(ECO1_FROZEN) $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch; done
	ln -s $(CURDIR)/$(CELLS_DIR) $(ECO2_SRC)/build/cells
	$(PYTHON) scripts/eco_design.py --design $(ECO2_SRC)/design.json --prefix $(ECO2_SRC) --out $@

$(ECO2_BASE_DESIGN): $(ECO2_BASE_DIR)/src.sha256
	rm -rf $(ECO2_BASE_SRC)
	mkdir -p $(ECO2_BASE_SRC)
	cp --parents $(ECO1_FROZEN) $(ECO2_BASE_SRC)
	for patch in $(ECO2_BASE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_BASE_SRC) < $$patch; done
	$(PYTHON) scripts/eco_design.py --design $(ECO2_BASE_SRC)/design.json --prefix $(ECO2_BASE_SRC) --out $@

# ----------------------------------------------------------------
# Synthesis of the patched sources
# ----------------------------------------------------------------

# The flow's own synthesis script and settings, run in the copy. Its
# netlist is what the change is proved against; the layout keeps 1.3's.
ECO2_ORFS         = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO2_SRC)/flow/config.mk \
                    NUM_CORES=$(THREADS)
ECO2_ORFS_RESULTS = $(ECO2_SRC)/build/flow/orfs/results/ihp-sg13g2/bbrx/base
ECO2_ORFS_LOGS    = $(ECO2_SRC)/build/flow/orfs/logs/ihp-sg13g2/bbrx/base
ECO2_SYNTH        = $(ECO2_FLOW)/1_synth.v

eco2-synth: $(ECO2_SYNTH)

$(ECO2_FLOW)/synth.sha256: $(ECO2_DESIGN) $(CELLS_DIR)/dont_use.txt FORCE
	$(call stamp,$(ECO2_SRC)/design.json $(ECO2_SRC)/rtl/*.sv $(ECO2_SRC)/constraints/*.sdc $(ECO2_SRC)/flow/* \
	  $(CELLS_DIR)/dont_use.txt,$(SYNTH_TOOLS))

$(ECO2_SYNTH): $(ECO2_FLOW)/synth.sha256
	$(ECO2_ORFS) clean_synth
	$(ECO2_ORFS) synth
	mkdir -p $(ECO2_FLOW)/logs
	cp $(ECO2_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ECO2_ORFS_LOGS)/1_2_yosys.log $(ECO2_FLOW)/logs/1_synth.log

# ----------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------

# The change starts from release 1.3's final database, which the stage
# holds to the released digest, and ends routed and checked; the 1.0 final
# stage then runs unchanged on it in the release's own build folder
ECO2_RUN          = FLOW_BUILD=$(ECO2_FLOW) FLOW_NETLIST=$(ECO2_SYNTH) $(RUN_OPENROAD)
ECO2_INPUTS       = $(FLOW_SCRIPTS) flow/eco2.tcl flow/spare_eco.tcl eco/release_1v3.sha256 $(LP_FLOW)/7_final.odb \
                    $(LP_FLOW)/7_final_slow.spef $(LP_FLOW)/7_final_fast.spef $(FLOW_SDC) $(FLOW_CLOCK_CELLS)
ECO2_FINAL_INPUTS = $(FLOW_SCRIPTS) flow/final.tcl flow/stream.py $(ECO2_FLOW)/6_eco.odb $(FLOW_SDC) $(FLOW_CLOCK_CELLS)

$(LP_FLOW)/7_final_slow.spef $(LP_FLOW)/7_final_fast.spef $(LP_FLOW)/7_final_typ.spef: $(LP_FLOW)/7_final.odb ;

$(ECO2_FLOW)/6_eco.inputs: $(ECO2_INPUTS) FORCE
	$(call inputs_hash,$(ECO2_INPUTS))

$(ECO2_FLOW)/7_final.inputs: $(ECO2_FINAL_INPUTS) FORCE
	$(call inputs_hash,$(ECO2_FINAL_INPUTS))

# The scan chains are 1.3's, since no register joins or leaves a chain
$(ECO2_FLOW)/6_eco.odb: $(ECO2_FLOW)/6_eco.inputs
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports
	rm -f $(ECO2_FLOW)/reports/6_eco.rpt
	$(ECO2_RUN) -log $(ECO2_FLOW)/logs/6_eco.log flow/eco2.tcl
	cp $(LP_FLOW)/reports/scan_chains.txt $(ECO2_FLOW)/reports/scan_chains.txt

$(ECO2_FLOW)/7_final.odb $(ECO2_FLOW)/7_final.gds &: $(ECO2_FLOW)/7_final.inputs
	@mkdir -p $(ECO2_FLOW)/logs
	$(ECO2_RUN) -log $(ECO2_FLOW)/logs/7_final.log flow/final.tcl

.PHONY: eco2-patch eco2
eco2-patch: $(ECO2_FLOW)/6_eco.odb
eco2:       $(ECO2_FLOW)/7_final.odb $(ECO2_FLOW)/7_final.gds

# ----------------------------------------------------------------
# Hold before and after the change
# ----------------------------------------------------------------

# Release 1.3's final database and the change's, each corner in a session
# of its own on the final stage's parasitics
ECO2_HOLD_DIR = $(ECO2_DIR)/hold
ECO2_HOLD     = $(foreach corner,slow typ fast,$(ECO2_HOLD_DIR)/before_$(corner).rpt $(ECO2_HOLD_DIR)/after_$(corner).rpt)
RUN_ECO2_HOLD = $(OPENROAD) -threads 1 -no_init -no_splash -exit flow/eco2_hold.tcl

.PHONY: eco2-hold
eco2-hold: $(ECO2_HOLD)

$(ECO2_HOLD_DIR)/before_%.rpt: flow/eco2_hold.tcl $(LP_FLOW)/7_final.odb
	@mkdir -p $(@D)
	ECO2_HOLD_CORNER=$* ECO2_HOLD_DB=$(LP_FLOW)/7_final.odb ECO2_HOLD_SPEF=$(LP_FLOW)/7_final_$*.spef ECO2_HOLD_OUT=$@.tmp \
	  $(RUN_ECO2_HOLD) > $(ECO2_HOLD_DIR)/before_$*.log 2>&1
	mv $@.tmp $@

$(ECO2_HOLD_DIR)/after_%.rpt: flow/eco2_hold.tcl $(ECO2_FLOW)/7_final.odb
	@mkdir -p $(@D)
	ECO2_HOLD_CORNER=$* ECO2_HOLD_DB=$(ECO2_FLOW)/7_final.odb ECO2_HOLD_SPEF=$(ECO2_FLOW)/7_final_$*.spef ECO2_HOLD_OUT=$@.tmp \
	  $(RUN_ECO2_HOLD) > $(ECO2_HOLD_DIR)/after_$*.log 2>&1
	mv $@.tmp $@

# ----------------------------------------------------------------
# Nets rerouted by kind
# ----------------------------------------------------------------

# Release 1.3's final DEF against the change's: new and rewired nets, clock
# nets and other nets that the router moved
ECO2_NETS_REPORT = $(ECO2_FLOW)/reports/eco2_nets.rpt

.PHONY: eco2-nets
eco2-nets: $(ECO2_NETS_REPORT)

$(ECO2_NETS_REPORT): scripts/eco_nets.py $(ECO2_FLOW)/7_final.odb
	$(PYTHON) scripts/eco_nets.py --before $(LP_FLOW)/7_final.def --after $(ECO2_FLOW)/7_final.def --report $@

# ----------------------------------------------------------------
# Release comparison
# ----------------------------------------------------------------

# The SRAM places and orientations, outline and abstract of release 1.3
ECO2_COMPARE_BASE = COMPARE_BASE_DB=$(LP_FLOW)/7_final.odb COMPARE_BASE_LEF=views/release_1v3/bbrx.lef COMPARE_BASE_NAME=1.3

.PHONY: eco2-compare-release
eco2-compare-release: $(ECO2_FLOW)/7_final.odb
	$(ECO2_COMPARE_BASE) COMPARE_NEW_DB=$(ECO2_FLOW)/7_final.odb COMPARE_NEW_LEF=$(ECO2_VIEWS)/bbrx.lef $(RUN_COMPARE)

# ----------------------------------------------------------------
# Views, targets, scan, audit and pictures of the release
# ----------------------------------------------------------------

ECO2_VIEW_FILES   = FLOW_BUILD=$(ECO2_FLOW) VIEWS_DIR=$(ECO2_VIEWS)
ECO2_TARGET_FILES = FINAL_ODB=$(ECO2_FLOW)/7_final.odb FINAL_NETLIST=$(ECO2_FLOW)/7_final.v \
                    FINAL_SPEF_SLOW=$(ECO2_FLOW)/7_final_slow.spef FINAL_SPEF_TYPICAL=$(ECO2_FLOW)/7_final_typ.spef \
                    TARGET_BUILD=$(ECO2_DIR)/targets CHECK_PLACED_DB=$(ECO2_FLOW)/7_final.odb \
                    CHECK_FLOORPLAN_DB=$(LP_FLOW)/2_floorplan.odb CHECK_SPARES_MIN_PCT=$(LP_SPARES_MIN_PCT)

.PHONY: eco2-views eco2-check-model eco2-targets eco2-port-slack eco2-scan-shift eco2-audit eco2-picture eco2-clock-power
eco2-views: $(ECO2_FLOW)/7_final.odb
	$(MAKE) --no-print-directory -j 3 views $(ECO2_VIEW_FILES)

eco2-check-model: eco2-views
	$(MAKE) --no-print-directory -j 3 check-model $(ECO2_VIEW_FILES)
	$(MAKE) --no-print-directory check-model-selftest $(ECO2_VIEW_FILES)

eco2-targets:
	$(MAKE) --no-print-directory targets $(ECO2_TARGET_FILES)

eco2-port-slack:
	$(MAKE) --no-print-directory port-slack $(ECO2_TARGET_FILES) FLOW_BUILD=$(ECO2_FLOW)

eco2-scan-shift: $(ECO2_FLOW)/7_final.odb
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO2_FLOW)/7_final.v --chains $(ECO2_FLOW)/reports/scan_chains.txt \
	  --out $(ECO2_DIR)/scan_shift

eco2-audit: $(CELL_LISTS) $(ECO2_FLOW)/7_final.odb
	$(AUDIT) $(ECO2_SYNTH) $(ECO2_FLOW)/6_eco.odb $(ECO2_FLOW)/7_final.odb

ECO2_CLOCK_POWER = CLOCK_POWER_ODB=$(ECO2_FLOW)/7_final.odb CLOCK_POWER_SPEF=$(ECO2_FLOW)/7_final_typ.spef \
                   CLOCK_POWER_ACTIVITY=build/signoff/bbrx-eco2/activity/activity.tcl \
                   CLOCK_POWER_IDLE_VCD=$(ECO2_DIR)/targets/idle_power/idle.vcd \
                   CLOCK_POWER_SEARCH_VCD=$(ECO2_DIR)/targets/idle_power/search.vcd CLOCK_POWER_BUILD=$(ECO2_DIR)/clock_power

eco2-clock-power:
	$(MAKE) --no-print-directory clock-power $(ECO2_CLOCK_POWER)

# The project's picture with the spares that the change used ringed
ECO2_PICTURE_INPUTS = flow/picture.py flow/eco2_picture.py $(ECO2_FLOW)/7_final.odb
ECO2_PICTURE_LEFS   = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                      $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

$(ECO2_FLOW)/reports/layout.inputs: $(ECO2_PICTURE_INPUTS) FORCE
	$(call inputs_hash,$(ECO2_PICTURE_INPUTS))

$(ECO2_FLOW)/reports/layout.png: $(ECO2_FLOW)/reports/layout.inputs
	$${PYTHON_EXE:-python3} flow/eco2_picture.py $(ECO2_FLOW)/7_final.def $@.tmp.png 800 $(ECO2_PICTURE_LEFS)
	test $$(stat -c %s $@.tmp.png) -le 307200 || { echo "eco2-picture: over 300 KB"; exit 1; }
	mv $@.tmp.png $@

eco2-picture: $(ECO2_FLOW)/reports/layout.png

# ----------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------

# The stage must stop on a start database other than the released one, and
# the net count on a DEF whose net section is cut short
ECO2_BASE_CASE = tests/cases/eco2_wrong_base
ECO2_NETS_CASE = tests/cases/eco_nets_truncated

.PHONY: eco2-selftest
eco2-selftest:
	@mkdir -p $(ECO2_DIR)/selftest
	@if ECO2_START_DB=$(ECO2_BASE_CASE)/not_released.odb FLOW_BUILD=$(ECO2_DIR)/selftest \
	     $(OPENROAD) -threads 1 -no_init -no_splash -exit flow/eco2.tcl > $(ECO2_DIR)/selftest/wrong_base.log 2>&1; then \
	  echo "FAIL eco2_wrong_base: the stage ran on a database that is not the released one"; exit 1; \
	fi
	@grep -qF "$$(cat $(ECO2_BASE_CASE)/expected)" $(ECO2_DIR)/selftest/wrong_base.log \
	  || { echo "FAIL eco2_wrong_base: no '$$(cat $(ECO2_BASE_CASE)/expected)', see $(ECO2_DIR)/selftest/wrong_base.log"; exit 1; }
	@echo "PASS eco2_wrong_base: the stage stopped on a database that is not the released one"
	@if $(PYTHON) scripts/eco_nets.py --before $(ECO2_NETS_CASE)/before.def --after $(ECO2_NETS_CASE)/after.def \
	     --report $(ECO2_DIR)/selftest/nets.rpt > $(ECO2_DIR)/selftest/nets.log 2>&1; then \
	  echo "FAIL eco_nets_truncated: the count passed a cut DEF"; exit 1; \
	fi
	@grep -qxF "$$(cat $(ECO2_NETS_CASE)/expected)" $(ECO2_DIR)/selftest/nets.log \
	  || { echo "FAIL eco_nets_truncated: no '$$(cat $(ECO2_NETS_CASE)/expected)', see $(ECO2_DIR)/selftest/nets.log"; exit 1; }
	@echo "PASS eco_nets_truncated: the count failed on a cut DEF"

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

# The release's patched sources through lock, design and bench, and its
# constraints on the synthesized netlist. Mutants and coverage run on
# release 1.5's sources (flow/eco3.mk), which hold these.
.PHONY: eco2-ci eco2-early
eco2-ci: $(ECO2_DESIGN)
	signoff run signoff/bbrx_eco2.toml --only lock,design,bench --out build/signoff/eco2-ci

eco2-early: $(ECO2_SYNTH)
	signoff run signoff/bbrx_eco2.toml --early $(ECO2_SYNTH) --out build/signoff/eco2-early

ci: eco2-selftest eco2-early eco2-ci

# The 1.4 bench on release 1.3's function must fail, on the bad-frame and
# ID checks; the failing lines are kept beside the run's report
ECO2_BASE_OUT = build/signoff/eco2-bench-base

.PHONY: eco2-bench-base
eco2-bench-base: $(ECO2_BASE_DESIGN)
	@if signoff run signoff/bbrx_eco2.toml -D sources=$(ECO2_BASE_DIR) --only design,bench --out $(ECO2_BASE_OUT) \
	     > $(ECO2_BASE_DIR)/bench.log 2>&1; then \
	  cat $(ECO2_BASE_DIR)/bench.log; echo "FAIL eco2-bench-base: the 1.4 bench passed on release 1.3's function"; exit 1; \
	fi
	@grep -q "^SIGNOFF FAIL" $(ECO2_BASE_DIR)/bench.log \
	  || { cat $(ECO2_BASE_DIR)/bench.log; echo "FAIL eco2-bench-base: no verdict, see $(ECO2_BASE_DIR)/bench.log"; exit 1; }
	@grep -q "^FAIL  bench" $(ECO2_BASE_DIR)/bench.log \
	  || { cat $(ECO2_BASE_DIR)/bench.log; echo "FAIL eco2-bench-base: the bench check did not fail, see $(ECO2_BASE_DIR)/bench.log"; exit 1; }
	@for log in $(ECO2_BASE_OUT)/bench/run.*.log; do \
	  count=$$(grep -c "CHECK FAILED" $$log || true); \
	  if [ "$$count" -gt 0 ]; then \
	    echo "$$(basename $$log .log | sed 's/^run\.//'): $$count failed checks, first: $$(grep -m1 "CHECK FAILED" $$log)"; \
	  fi; \
	done
	@echo "PASS eco2-bench-base: the 1.4 bench fails on release 1.3's function"

ci: eco2-bench-base
