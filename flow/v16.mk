# ----------------------------------------------------------------
# v16.mk  -  release 1.6 layout of the tracking acquisition change
# ----------------------------------------------------------------

# Release 1.5's function with the DLL acquisition and the carrier loop's
# off-chip rule, laid out afresh by release 1.3's stages. The metal-only
# stages of releases 1.4 and 1.5 are not needed for it and are not built.
V16_DIR     = build/v16
V16_SRC     = $(V16_DIR)/src
V16_FLOW    = $(V16_DIR)/flow
V16_VIEWS   = $(V16_DIR)/views
V16_DESIGN  = $(V16_DIR)/design.json
V16_PATCHES = eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch \
              eco/eco3_rtl.patch eco/eco3_bench.patch eco/eco4_rtl.patch eco/eco4_bench.patch

# ----------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------

# The frozen sources with every release's patches, in the order they were
# made, in a folder $(1), with its design.json for sign-off beside them
define patched_sources
$(1)/src.sha256: FORCE
	$$(call stamp,$$(ECO1_FROZEN) $(2) flow/v16.mk scripts/eco_design.py)

$(1)/design.json: $(1)/src.sha256
	rm -rf $(1)/src
	mkdir -p $(1)/src/build
	cp --parents $$(ECO1_FROZEN) $(1)/src
	for patch in $(2); do patch -p1 --no-backup-if-mismatch -d $(1)/src < $$$$patch; done
	ln -s $$(CURDIR)/$$(CELLS_DIR) $(1)/src/build/cells
	$$(PYTHON) scripts/eco_design.py --design $(1)/src/design.json --prefix $(1)/src --out $$@
endef

$(eval $(call patched_sources,$(V16_DIR),$(V16_PATCHES)))

# Release 1.5's function under the 1.6 bench, where the bench must fail
V16_BASE_DIR     = $(V16_DIR)/base
V16_BASE_SRC     = $(V16_BASE_DIR)/src
V16_BASE_DESIGN  = $(V16_BASE_DIR)/design.json
V16_BASE_PATCHES = $(filter-out eco/eco4_rtl.patch,$(V16_PATCHES))

$(eval $(call patched_sources,$(V16_BASE_DIR),$(V16_BASE_PATCHES)))

# Release 1.6 without the 1.5 tracking start, where the start checker must fail
V16_START_DIR     = $(V16_DIR)/start_base
V16_START_SRC     = $(V16_START_DIR)/src
V16_START_DESIGN  = $(V16_START_DIR)/design.json
V16_START_PATCHES = $(filter-out eco/eco3_rtl.patch,$(V16_PATCHES))

$(eval $(call patched_sources,$(V16_START_DIR),$(V16_START_PATCHES)))

.PHONY: v16-src v16-base-src v16-synth
v16-src:      $(V16_DESIGN)
v16-base-src: $(V16_BASE_DESIGN)

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

# The flow's own synthesis script and settings, run in the copy
V16_ORFS         = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(V16_SRC)/flow/config.mk \
                   NUM_CORES=$(THREADS)
V16_ORFS_RESULTS = $(V16_SRC)/build/flow/orfs/results/ihp-sg13g2/bbrx/base
V16_ORFS_LOGS    = $(V16_SRC)/build/flow/orfs/logs/ihp-sg13g2/bbrx/base
V16_SYNTH        = $(V16_FLOW)/1_synth.v

v16-synth: $(V16_SYNTH)

# design.json is left out, since its bench entries never reach synthesis and
# its file list is the copy's rtl folder
$(V16_FLOW)/synth.sha256: $(V16_DESIGN) $(CELLS_DIR)/dont_use.txt FORCE
	$(call stamp,$(V16_SRC)/rtl/*.sv $(V16_SRC)/constraints/*.sdc $(V16_SRC)/flow/* $(CELLS_DIR)/dont_use.txt,$(SYNTH_TOOLS))

$(V16_SYNTH): $(V16_FLOW)/synth.sha256
	$(V16_ORFS) clean_synth
	$(V16_ORFS) synth
	mkdir -p $(V16_FLOW)/logs
	cp $(V16_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(V16_ORFS_LOGS)/1_2_yosys.log $(V16_FLOW)/logs/1_synth.log

# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------

$(eval $(call layout_stages,$(V16_FLOW),$(V16_SYNTH),v16))

# ----------------------------------------------------------------
# Release comparison
# ----------------------------------------------------------------

# SRAM places, outline and abstract against release 1.3's, which releases
# 1.4 and 1.5 keep
V16_COMPARE_BASE = COMPARE_BASE_DB=$(LP_FLOW)/7_final.odb COMPARE_BASE_LEF=views/release_1v3/bbrx.lef COMPARE_BASE_NAME=1.3

.PHONY: v16-compare-release
v16-compare-release: $(V16_FLOW)/7_final.odb $(LP_FLOW)/7_final.odb
	$(V16_COMPARE_BASE) COMPARE_NEW_DB=$(V16_FLOW)/7_final.odb COMPARE_NEW_LEF=$(V16_VIEWS)/bbrx.lef $(RUN_COMPARE)

# ----------------------------------------------------------------
# Floorplan and spare check
# ----------------------------------------------------------------

V16_CHECK_FLOORPLAN = CHECK_FLOORPLAN_DB=$(V16_FLOW)/2_floorplan.odb CHECK_SPARES_MIN_PCT=$(LP_SPARES_MIN_PCT) \
                      FLOW_BUILD=$(V16_FLOW) $(RUN_OPENROAD) scripts/check_floorplan.tcl

.PHONY: v16-check-floorplan
v16-check-floorplan: $(V16_FLOW)/4_place.odb
	CHECK_PLACED_DB=$(V16_FLOW)/4_place.odb $(V16_CHECK_FLOORPLAN)

# ----------------------------------------------------------------
# Views, targets, scan, audit and pictures of the release
# ----------------------------------------------------------------

$(eval $(call release_scripts,v16,$(V16_DIR),$(V16_FLOW),$(V16_SYNTH),bbrx-v16))

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

# The release's flow through placement with its floorplan and spare checks,
# the early sign-off on its placed database, and its sources through lock,
# design, bench, mutants and coverage
.PHONY: v16-early v16-ci
v16-early: $(V16_FLOW)/4_place.odb
	signoff run signoff/bbrx_v16.toml --early $(V16_FLOW)/4_place.odb --out build/signoff/v16-early

v16-ci: $(V16_DESIGN)
	signoff run signoff/bbrx_v16.toml --only lock,design,bench,mutants,coverage --out build/signoff/v16-ci

ci: v16-check-floorplan v16-early v16-ci

# The 1.6 bench on release 1.5's function must fail; the failing lines are
# kept beside the run's report
V16_BASE_OUT = build/signoff/v16-bench-base

.PHONY: v16-bench-base
v16-bench-base: $(V16_BASE_DESIGN)
	@if signoff run signoff/bbrx_v16.toml -D sources=$(V16_BASE_DIR) --only design,bench --out $(V16_BASE_OUT) \
	     > $(V16_BASE_DIR)/bench.log 2>&1; then \
	  cat $(V16_BASE_DIR)/bench.log; echo "FAIL v16-bench-base: the 1.6 bench passed on release 1.5's function"; exit 1; \
	fi
	@grep -q "^SIGNOFF FAIL" $(V16_BASE_DIR)/bench.log \
	  || { cat $(V16_BASE_DIR)/bench.log; echo "FAIL v16-bench-base: no verdict, see $(V16_BASE_DIR)/bench.log"; exit 1; }
	@grep -q "^FAIL  bench" $(V16_BASE_DIR)/bench.log \
	  || { cat $(V16_BASE_DIR)/bench.log; echo "FAIL v16-bench-base: the bench check did not fail, see $(V16_BASE_DIR)/bench.log"; exit 1; }
	@for log in $(V16_BASE_OUT)/bench/run.*.log; do \
	  count=$$(grep -c "CHECK FAILED" $$log || true); \
	  if [ "$$count" -gt 0 ]; then \
	    echo "$$(basename $$log .log | sed 's/^run\.//'): $$count failed checks, first: $$(grep -m1 "CHECK FAILED" $$log)"; \
	  fi; \
	done
	@echo "PASS v16-bench-base: the 1.6 bench fails on release 1.5's function"

ci: v16-bench-base

# ----------------------------------------------------------------
# Preamble symbols after a tracking start
# ----------------------------------------------------------------

# Delimiters missed by the number of preamble symbols left after the start,
# on the tracking unit and deframer alone, for specification section 4.8.
# The same starts run on release 1.5's function for comparison. Outside CI
# and sign-off, about nine minutes each at four jobs.
V16_PREAMBLE_JOBS ?= 4
V16_PREAMBLE_PLAN = 5db:4-7:4000 5db:8-19:2000 clean:4-7:1000 drift:4-7:1000 spread:4-8:2000 edge:4-8:1000

.PHONY: v16-preamble v16-preamble-base
v16-preamble: $(V16_DESIGN)
	$(PYTHON) scripts/preamble_sweep.py --sources $(V16_SRC) --out $(V16_DIR)/preamble --jobs $(V16_PREAMBLE_JOBS) --plan $(V16_PREAMBLE_PLAN)

v16-preamble-base: $(V16_BASE_DESIGN)
	$(PYTHON) scripts/preamble_sweep.py --sources $(V16_BASE_SRC) --out $(V16_BASE_DIR)/preamble --jobs $(V16_PREAMBLE_JOBS) \
	  --plan $(V16_PREAMBLE_PLAN)
