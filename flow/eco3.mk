# ----------------------------------------------------------------
# eco3.mk  -  release 1.5 tracking-start change on release 1.4
# ----------------------------------------------------------------

ECO3_DIR      = build/eco3
ECO3_SRC      = $(ECO3_DIR)/src
ECO3_FLOW     = $(ECO3_DIR)/flow
ECO3_VIEWS    = $(ECO3_DIR)/views
ECO3_PATCHES  = $(ECO2_PATCHES) eco/eco3_rtl.patch eco/eco3_bench.patch
ECO3_DESIGN   = $(ECO3_DIR)/design.json

# ----------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------

# The frozen sources with every release's patches, in the order they were
# made. A second copy leaves out the 1.5 RTL patch, so that the 1.5 bench
# runs on release 1.4's function.
ECO3_BASE_DIR     = $(ECO3_DIR)/base
ECO3_BASE_SRC     = $(ECO3_BASE_DIR)/src
ECO3_BASE_DESIGN  = $(ECO3_BASE_DIR)/design.json
ECO3_BASE_PATCHES = $(ECO2_PATCHES) eco/eco3_bench.patch

.PHONY: eco3-src eco3-base-src eco3-synth
eco3-src:      $(ECO3_DESIGN)
eco3-base-src: $(ECO3_BASE_DESIGN)

$(ECO3_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO1_FROZEN) $(ECO3_PATCHES) flow/eco3.mk scripts/eco_design.py)

$(ECO3_BASE_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO1_FROZEN) $(ECO3_BASE_PATCHES) flow/eco3.mk scripts/eco_design.py)

$(ECO3_DESIGN): $(ECO3_DIR)/src.sha256
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)/build
	cp --parents $(ECO1_FROZEN) $(ECO3_SRC)
	for patch in $(ECO3_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch; done
	ln -s $(CURDIR)/$(CELLS_DIR) $(ECO3_SRC)/build/cells
	$(PYTHON) scripts/eco_design.py --design $(ECO3_SRC)/design.json --prefix $(ECO3_SRC) --out $@

$(ECO3_BASE_DESIGN): $(ECO3_BASE_DIR)/src.sha256
	rm -rf $(ECO3_BASE_SRC)
	mkdir -p $(ECO3_BASE_SRC)
	cp --parents $(ECO1_FROZEN) $(ECO3_BASE_SRC)
	for patch in $(ECO3_BASE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO3_BASE_SRC) < $$patch; done
	$(PYTHON) scripts/eco_design.py --design $(ECO3_BASE_SRC)/design.json --prefix $(ECO3_BASE_SRC) --out $@

# ----------------------------------------------------------------
# Synthesis of the patched sources
# ----------------------------------------------------------------

# The flow's own synthesis script and settings, run in the copy. Its
# netlist is what the change is proved against; the layout keeps 1.4's.
ECO3_ORFS         = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO3_SRC)/flow/config.mk \
                    NUM_CORES=$(THREADS)
ECO3_ORFS_RESULTS = $(ECO3_SRC)/build/flow/orfs/results/ihp-sg13g2/bbrx/base
ECO3_ORFS_LOGS    = $(ECO3_SRC)/build/flow/orfs/logs/ihp-sg13g2/bbrx/base
ECO3_SYNTH        = $(ECO3_FLOW)/1_synth.v

eco3-synth: $(ECO3_SYNTH)

$(ECO3_FLOW)/synth.sha256: $(ECO3_DESIGN) $(CELLS_DIR)/dont_use.txt FORCE
	$(call stamp,$(ECO3_SRC)/design.json $(ECO3_SRC)/rtl/*.sv $(ECO3_SRC)/constraints/*.sdc $(ECO3_SRC)/flow/* \
	  $(CELLS_DIR)/dont_use.txt,$(SYNTH_TOOLS))

$(ECO3_SYNTH): $(ECO3_FLOW)/synth.sha256
	$(ECO3_ORFS) clean_synth
	$(ECO3_ORFS) synth
	mkdir -p $(ECO3_FLOW)/logs
	cp $(ECO3_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ECO3_ORFS_LOGS)/1_2_yosys.log $(ECO3_FLOW)/logs/1_synth.log

# ----------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------

# The change starts from release 1.4's final database, which the stage
# holds to the released digest, and ends routed and checked; the 1.0 final
# stage then runs unchanged on it in the release's own build folder
ECO3_RUN          = FLOW_BUILD=$(ECO3_FLOW) FLOW_NETLIST=$(ECO3_SYNTH) $(RUN_OPENROAD)
ECO3_INPUTS       = $(FLOW_SCRIPTS) flow/eco3.tcl flow/spare_eco.tcl eco/release_1v4.sha256 $(ECO2_FLOW)/7_final.odb \
                    $(ECO2_FLOW)/7_final_slow.spef $(ECO2_FLOW)/7_final_fast.spef $(FLOW_SDC) $(FLOW_CLOCK_CELLS)
ECO3_FINAL_INPUTS = $(FLOW_SCRIPTS) flow/final.tcl flow/stream.py $(ECO3_FLOW)/6_eco.odb $(FLOW_SDC) $(FLOW_CLOCK_CELLS)

$(ECO2_FLOW)/7_final_slow.spef $(ECO2_FLOW)/7_final_fast.spef $(ECO2_FLOW)/7_final_typ.spef: $(ECO2_FLOW)/7_final.odb ;

$(ECO3_FLOW)/6_eco.inputs: $(ECO3_INPUTS) FORCE
	$(call inputs_hash,$(ECO3_INPUTS))

$(ECO3_FLOW)/7_final.inputs: $(ECO3_FINAL_INPUTS) FORCE
	$(call inputs_hash,$(ECO3_FINAL_INPUTS))

# The scan chains are 1.4's, since no register joins or leaves a chain
$(ECO3_FLOW)/6_eco.odb: $(ECO3_FLOW)/6_eco.inputs
	@mkdir -p $(ECO3_FLOW)/logs $(ECO3_FLOW)/reports
	rm -f $(ECO3_FLOW)/reports/6_eco.rpt
	$(ECO3_RUN) -log $(ECO3_FLOW)/logs/6_eco.log flow/eco3.tcl
	cp $(ECO2_FLOW)/reports/scan_chains.txt $(ECO3_FLOW)/reports/scan_chains.txt

$(ECO3_FLOW)/7_final.odb $(ECO3_FLOW)/7_final.gds &: $(ECO3_FLOW)/7_final.inputs
	@mkdir -p $(ECO3_FLOW)/logs
	$(ECO3_RUN) -log $(ECO3_FLOW)/logs/7_final.log flow/final.tcl

.PHONY: eco3-patch eco3
eco3-patch: $(ECO3_FLOW)/6_eco.odb
eco3:       $(ECO3_FLOW)/7_final.odb $(ECO3_FLOW)/7_final.gds

# ----------------------------------------------------------------
# Hold before and after the change
# ----------------------------------------------------------------

# Release 1.4's final database and the change's, each corner in a session
# of its own on the final stage's parasitics, by the 1.4 script
ECO3_HOLD_DIR = $(ECO3_DIR)/hold
ECO3_HOLD     = $(foreach corner,slow typ fast,$(ECO3_HOLD_DIR)/before_$(corner).rpt $(ECO3_HOLD_DIR)/after_$(corner).rpt)

.PHONY: eco3-hold
eco3-hold: $(ECO3_HOLD)

$(ECO3_HOLD_DIR)/before_%.rpt: flow/eco2_hold.tcl $(ECO2_FLOW)/7_final.odb
	@mkdir -p $(@D)
	ECO2_HOLD_CORNER=$* ECO2_HOLD_DB=$(ECO2_FLOW)/7_final.odb ECO2_HOLD_SPEF=$(ECO2_FLOW)/7_final_$*.spef ECO2_HOLD_OUT=$@.tmp \
	  $(RUN_ECO2_HOLD) > $(ECO3_HOLD_DIR)/before_$*.log 2>&1
	mv $@.tmp $@

$(ECO3_HOLD_DIR)/after_%.rpt: flow/eco2_hold.tcl $(ECO3_FLOW)/7_final.odb
	@mkdir -p $(@D)
	ECO2_HOLD_CORNER=$* ECO2_HOLD_DB=$(ECO3_FLOW)/7_final.odb ECO2_HOLD_SPEF=$(ECO3_FLOW)/7_final_$*.spef ECO2_HOLD_OUT=$@.tmp \
	  $(RUN_ECO2_HOLD) > $(ECO3_HOLD_DIR)/after_$*.log 2>&1
	mv $@.tmp $@

# ----------------------------------------------------------------
# Nets rerouted by kind
# ----------------------------------------------------------------

# Release 1.4's final DEF against the change's
ECO3_NETS_REPORT = $(ECO3_FLOW)/reports/eco3_nets.rpt

.PHONY: eco3-nets
eco3-nets: $(ECO3_NETS_REPORT)

$(ECO3_NETS_REPORT): scripts/eco_nets.py $(ECO3_FLOW)/7_final.odb
	$(PYTHON) scripts/eco_nets.py --before $(ECO2_FLOW)/7_final.def --after $(ECO3_FLOW)/7_final.def --report $@

# ----------------------------------------------------------------
# Release comparison
# ----------------------------------------------------------------

# The SRAM places and orientations, outline and abstract of release 1.4
ECO3_COMPARE_BASE = COMPARE_BASE_DB=$(ECO2_FLOW)/7_final.odb COMPARE_BASE_LEF=views/release_1v4/bbrx.lef COMPARE_BASE_NAME=1.4

.PHONY: eco3-compare-release
eco3-compare-release: $(ECO3_FLOW)/7_final.odb
	$(ECO3_COMPARE_BASE) COMPARE_NEW_DB=$(ECO3_FLOW)/7_final.odb COMPARE_NEW_LEF=$(ECO3_VIEWS)/bbrx.lef $(RUN_COMPARE)

# ----------------------------------------------------------------
# Views, targets, scan, audit and pictures of the release
# ----------------------------------------------------------------

ECO3_VIEW_FILES   = FLOW_BUILD=$(ECO3_FLOW) VIEWS_DIR=$(ECO3_VIEWS)
ECO3_TARGET_FILES = FINAL_ODB=$(ECO3_FLOW)/7_final.odb FINAL_NETLIST=$(ECO3_FLOW)/7_final.v \
                    FINAL_SPEF_SLOW=$(ECO3_FLOW)/7_final_slow.spef FINAL_SPEF_TYPICAL=$(ECO3_FLOW)/7_final_typ.spef \
                    TARGET_BUILD=$(ECO3_DIR)/targets CHECK_PLACED_DB=$(ECO3_FLOW)/7_final.odb \
                    CHECK_FLOORPLAN_DB=$(LP_FLOW)/2_floorplan.odb CHECK_SPARES_MIN_PCT=$(LP_SPARES_MIN_PCT)

.PHONY: eco3-views eco3-check-model eco3-targets eco3-port-slack eco3-scan-shift eco3-audit eco3-picture eco3-clock-power
eco3-views: $(ECO3_FLOW)/7_final.odb
	$(MAKE) --no-print-directory -j 3 views $(ECO3_VIEW_FILES)

eco3-check-model: eco3-views
	$(MAKE) --no-print-directory -j 3 check-model $(ECO3_VIEW_FILES)
	$(MAKE) --no-print-directory check-model-selftest $(ECO3_VIEW_FILES)

eco3-targets:
	$(MAKE) --no-print-directory targets $(ECO3_TARGET_FILES)

eco3-port-slack:
	$(MAKE) --no-print-directory port-slack $(ECO3_TARGET_FILES) FLOW_BUILD=$(ECO3_FLOW)

eco3-scan-shift: $(ECO3_FLOW)/7_final.odb
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO3_FLOW)/7_final.v --chains $(ECO3_FLOW)/reports/scan_chains.txt \
	  --out $(ECO3_DIR)/scan_shift

eco3-audit: $(CELL_LISTS) $(ECO3_FLOW)/7_final.odb
	$(AUDIT) $(ECO3_SYNTH) $(ECO3_FLOW)/6_eco.odb $(ECO3_FLOW)/7_final.odb

ECO3_CLOCK_POWER = CLOCK_POWER_ODB=$(ECO3_FLOW)/7_final.odb CLOCK_POWER_SPEF=$(ECO3_FLOW)/7_final_typ.spef \
                   CLOCK_POWER_ACTIVITY=build/signoff/bbrx-eco3/activity/activity.tcl \
                   CLOCK_POWER_IDLE_VCD=$(ECO3_DIR)/targets/idle_power/idle.vcd \
                   CLOCK_POWER_SEARCH_VCD=$(ECO3_DIR)/targets/idle_power/search.vcd CLOCK_POWER_BUILD=$(ECO3_DIR)/clock_power

eco3-clock-power:
	$(MAKE) --no-print-directory clock-power $(ECO3_CLOCK_POWER)

# The project's picture with the spares that this change used ringed
ECO3_PICTURE_INPUTS = flow/picture.py flow/eco2_picture.py $(ECO3_FLOW)/7_final.odb

$(ECO3_FLOW)/reports/layout.inputs: $(ECO3_PICTURE_INPUTS) FORCE
	$(call inputs_hash,$(ECO3_PICTURE_INPUTS))

$(ECO3_FLOW)/reports/layout.png: $(ECO3_FLOW)/reports/layout.inputs
	ECO_NET_PREFIX=eco3_ ECO_RELEASE=1.5 $${PYTHON_EXE:-python3} flow/eco2_picture.py $(ECO3_FLOW)/7_final.def $@.tmp.png 800 \
	  $(ECO2_PICTURE_LEFS)
	test $$(stat -c %s $@.tmp.png) -le 307200 || { echo "eco3-picture: over 300 KB"; exit 1; }
	mv $@.tmp.png $@

eco3-picture: $(ECO3_FLOW)/reports/layout.png

# ----------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------

# The stage must stop on a start database other than the released one
ECO3_BASE_CASE = tests/cases/eco3_wrong_base

.PHONY: eco3-selftest
eco3-selftest:
	@mkdir -p $(ECO3_DIR)/selftest
	@if ECO3_START_DB=$(ECO2_BASE_CASE)/not_released.odb FLOW_BUILD=$(ECO3_DIR)/selftest \
	     $(OPENROAD) -threads 1 -no_init -no_splash -exit flow/eco3.tcl > $(ECO3_DIR)/selftest/wrong_base.log 2>&1; then \
	  echo "FAIL eco3_wrong_base: the stage ran on a database that is not the released one"; exit 1; \
	fi
	@grep -qF "$$(cat $(ECO3_BASE_CASE)/expected)" $(ECO3_DIR)/selftest/wrong_base.log \
	  || { echo "FAIL eco3_wrong_base: no '$$(cat $(ECO3_BASE_CASE)/expected)', see $(ECO3_DIR)/selftest/wrong_base.log"; exit 1; }
	@echo "PASS eco3_wrong_base: the stage stopped on a database that is not the released one"

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

# The release's patched sources through lock, design, bench, mutants and
# coverage, and its constraints on the synthesized netlist
.PHONY: eco3-ci eco3-early
eco3-ci: $(ECO3_DESIGN)
	signoff run signoff/bbrx_eco3.toml --only lock,design,bench,mutants,coverage --out build/signoff/eco3-ci

eco3-early: $(ECO3_SYNTH)
	signoff run signoff/bbrx_eco3.toml --early $(ECO3_SYNTH) --out build/signoff/eco3-early

ci: eco3-selftest eco3-early eco3-ci

# The 1.5 bench on release 1.4's function must fail; the failing lines are
# kept beside the run's report
ECO3_BASE_OUT = build/signoff/eco3-bench-base

.PHONY: eco3-bench-base
eco3-bench-base: $(ECO3_BASE_DESIGN)
	@if signoff run signoff/bbrx_eco3.toml -D sources=$(ECO3_BASE_DIR) --only design,bench --out $(ECO3_BASE_OUT) \
	     > $(ECO3_BASE_DIR)/bench.log 2>&1; then \
	  cat $(ECO3_BASE_DIR)/bench.log; echo "FAIL eco3-bench-base: the 1.5 bench passed on release 1.4's function"; exit 1; \
	fi
	@grep -q "^SIGNOFF FAIL" $(ECO3_BASE_DIR)/bench.log \
	  || { cat $(ECO3_BASE_DIR)/bench.log; echo "FAIL eco3-bench-base: no verdict, see $(ECO3_BASE_DIR)/bench.log"; exit 1; }
	@grep -q "^FAIL  bench" $(ECO3_BASE_DIR)/bench.log \
	  || { cat $(ECO3_BASE_DIR)/bench.log; echo "FAIL eco3-bench-base: the bench check did not fail, see $(ECO3_BASE_DIR)/bench.log"; exit 1; }
	@for log in $(ECO3_BASE_OUT)/bench/run.*.log; do \
	  count=$$(grep -c "CHECK FAILED" $$log || true); \
	  if [ "$$count" -gt 0 ]; then \
	    echo "$$(basename $$log .log | sed 's/^run\.//'): $$count failed checks, first: $$(grep -m1 "CHECK FAILED" $$log)"; \
	  fi; \
	done
	@echo "PASS eco3-bench-base: the 1.5 bench fails on release 1.4's function"

ci: eco3-bench-base
