# ----------------------------------------------------------------
# lp.mk  -  release 1.3 low-power layout of the 1.1 function
# ----------------------------------------------------------------

# A fresh layout of the 1.1 synthesis. The floorplan is 1.0's script with
# 1.1's SRAM places, and the grid, global route, detailed route and final
# stages are the 1.0 scripts run in the release's own build folder;
# placement, the clock tree and the post-route repair have their own.
LP_DIR     = build/lp
LP_FLOW    = $(LP_DIR)/flow
LP_VIEWS   = $(LP_DIR)/views
# The stages of a fresh layout, for a flow folder $(1) and a synthesized
# netlist $(2), with make targets named from $(3). Release 1.6's layout of
# its own synthesis runs the same stages.
define layout_stages
$(1)/2_floorplan.inputs: $$(FLOW_SCRIPTS) flow/lp_floorplan.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl \
                         flow/pins.tcl $(2) $$(FLOW_DONT_USE) FORCE
	$$(call inputs_hash,$$(filter-out FORCE,$$^))

$(1)/3_pdn.inputs: $$(FLOW_SCRIPTS) flow/pdn.tcl $(1)/2_floorplan.odb FORCE
	$$(call inputs_hash,$$(filter-out FORCE,$$^))

$(1)/4_place.inputs: $$(FLOW_SCRIPTS) flow/lp_place.tcl flow/lp_spares.tcl flow/scan_stitch.tcl $(1)/3_pdn.odb \
                     $$(FLOW_SDC) $$(FLOW_DONT_USE) FORCE
	$$(call inputs_hash,$$(filter-out FORCE,$$^))

$(1)/5_cts.inputs: $$(FLOW_SCRIPTS) flow/lp_cts.tcl $(1)/4_place.odb $$(FLOW_SDC) $$(FLOW_DONT_USE) $$(FLOW_CLOCK_CELLS) FORCE
	$$(call inputs_hash,$$(filter-out FORCE,$$^))

$(1)/6_grt.inputs: $$(FLOW_SCRIPTS) flow/global_route.tcl $(1)/5_cts.odb $$(FLOW_SDC) $$(FLOW_DONT_USE) $$(FLOW_CLOCK_CELLS) FORCE
	$$(call inputs_hash,$$(filter-out FORCE,$$^))

$(1)/6_route.inputs: $$(FLOW_SCRIPTS) flow/route.tcl $(1)/6_grt.odb $$(FLOW_SDC) $$(FLOW_DONT_USE) $$(FLOW_CLOCK_CELLS) FORCE
	$$(call inputs_hash,$$(filter-out FORCE,$$^))

$(1)/6_eco.inputs: $$(FLOW_SCRIPTS) flow/extract.tcl flow/lp_eco.tcl $(1)/6_route.odb $$(FLOW_SDC) $$(FLOW_DONT_USE) \
                   $$(FLOW_CLOCK_CELLS) FORCE
	$$(call inputs_hash,$$(filter-out FORCE,$$^))

$(1)/7_final.inputs: $$(FLOW_SCRIPTS) flow/final.tcl flow/stream.py $(1)/6_eco.odb $$(FLOW_SDC) $$(FLOW_CLOCK_CELLS) FORCE
	$$(call inputs_hash,$$(filter-out FORCE,$$^))

$(1)/2_floorplan.odb: $(1)/2_floorplan.inputs
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) FLOW_NETLIST=$(2) $$(RUN_OPENROAD) -log $(1)/logs/2_floorplan.log flow/lp_floorplan.tcl

$(1)/3_pdn.odb: $(1)/3_pdn.inputs
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) FLOW_NETLIST=$(2) $$(RUN_OPENROAD) -log $(1)/logs/3_pdn.log flow/pdn.tcl

$(1)/4_place.odb: $(1)/4_place.inputs
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) FLOW_NETLIST=$(2) $$(RUN_OPENROAD) -log $(1)/logs/4_place.log flow/lp_place.tcl

$(1)/5_cts.odb: $(1)/5_cts.inputs
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) FLOW_NETLIST=$(2) $$(RUN_OPENROAD) -log $(1)/logs/5_cts.log flow/lp_cts.tcl

$(1)/6_grt.odb: $(1)/6_grt.inputs
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) FLOW_NETLIST=$(2) $$(RUN_OPENROAD) -log $(1)/logs/6_grt.log flow/global_route.tcl

$(1)/6_route.odb: $(1)/6_route.inputs
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) FLOW_NETLIST=$(2) $$(RUN_OPENROAD) -log $(1)/logs/6_route.log flow/route.tcl

$(1)/6_eco.odb: $(1)/6_eco.inputs
	@mkdir -p $(1)/logs
	FLOW_EXTRACT_DB=$(1)/6_route.odb FLOW_EXTRACT_SPEF=$(1)/eco/6_route \
	  FLOW_BUILD=$(1) FLOW_NETLIST=$(2) $$(RUN_OPENROAD) -log $(1)/logs/6_eco_extract.log flow/extract.tcl
	FLOW_BUILD=$(1) FLOW_NETLIST=$(2) $$(RUN_OPENROAD) -log $(1)/logs/6_eco.log flow/lp_eco.tcl

$(1)/7_final.odb $(1)/7_final.gds &: $(1)/7_final.inputs
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) FLOW_NETLIST=$(2) $$(RUN_OPENROAD) -log $(1)/logs/7_final.log flow/final.tcl

.PHONY: $(3)-floorplan $(3)-pdn $(3)-place $(3)-cts $(3)-grt $(3)-route $(3)-eco $(3)
$(3)-floorplan: $(1)/2_floorplan.odb
$(3)-pdn:       $(1)/3_pdn.odb
$(3)-place:     $(1)/4_place.odb
$(3)-cts:       $(1)/5_cts.odb
$(3)-grt:       $(1)/6_grt.odb
$(3)-route:     $(1)/6_route.odb
$(3)-eco:       $(1)/6_eco.odb
$(3):           $(1)/7_final.odb $(1)/7_final.gds
endef

$(eval $(call layout_stages,$(LP_FLOW),$(ECO1_SYNTH),lp))

# ----------------------------------------------------------------
# Release comparison
# ----------------------------------------------------------------

# The chip keeps release 1.1's SRAM placements, outline and abstract. The
# frozen check of sign-off holds the ports, pins and grid; this script holds
# the six SRAMs, die, core and the abstract's pins, size and obstructions.
RUN_COMPARE      = $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/compare_release.tcl
COMPARE_BASE     = COMPARE_BASE_DB=$(ECO1_FLOW)/7_final.odb COMPARE_BASE_LEF=views/bbrx.lef
COMPARE_CASE     = tests/cases/compare_release_moved
COMPARE_SELFTEST = $(LP_DIR)/compare_selftest

.PHONY: compare-release compare-release-selftest
compare-release: $(LP_FLOW)/7_final.odb
	$(COMPARE_BASE) COMPARE_NEW_DB=$(LP_FLOW)/7_final.odb COMPARE_NEW_LEF=$(LP_VIEWS)/bbrx.lef $(RUN_COMPARE)

# 1.1 against itself must pass, and a copy with bank 1 moved by 20 um and
# adc_clk one track off must fail on every line of the case's expected file
compare-release-selftest:
	@mkdir -p $(COMPARE_SELFTEST)
	@$(COMPARE_BASE) COMPARE_NEW_DB=$(ECO1_FLOW)/7_final.odb COMPARE_NEW_LEF=views/bbrx.lef \
	  $(RUN_COMPARE) > $(COMPARE_SELFTEST)/same.log 2>&1 \
	  || { echo "FAIL compare_release: 1.1 against itself did not pass, see $(COMPARE_SELFTEST)/same.log"; exit 1; }
	@grep -q "^compare_release: PASSED" $(COMPARE_SELFTEST)/same.log \
	  || { echo "FAIL compare_release: no verdict on 1.1 against itself, see $(COMPARE_SELFTEST)/same.log"; exit 1; }
	@$(COMPARE_BASE) FLOW_CASE_OUT_DB=$(COMPARE_SELFTEST)/7_final.odb FLOW_CASE_OUT_LEF=$(COMPARE_SELFTEST)/bbrx.lef \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit $(COMPARE_CASE)/mutate.tcl > $(COMPARE_SELFTEST)/mutate.log 2>&1 \
	  || { echo "FAIL compare_release_moved: mutate.tcl failed, see $(COMPARE_SELFTEST)/mutate.log"; exit 1; }
	@if $(COMPARE_BASE) COMPARE_NEW_DB=$(COMPARE_SELFTEST)/7_final.odb COMPARE_NEW_LEF=$(COMPARE_SELFTEST)/bbrx.lef \
	     $(RUN_COMPARE) > $(COMPARE_SELFTEST)/moved.log 2>&1; then \
	  echo "FAIL compare_release_moved: the comparison passed a moved copy"; exit 1; \
	fi
	@while IFS= read -r line; do \
	  grep -qxF -- "$$line" $(COMPARE_SELFTEST)/moved.log \
	    || { echo "FAIL compare_release_moved: no line '$$line', see $(COMPARE_SELFTEST)/moved.log"; exit 1; }; \
	done < $(COMPARE_CASE)/expected
	@echo "PASS compare_release_moved: 1.1 against itself passed, the moved copy failed on macro and pins"

# ----------------------------------------------------------------
# Floorplan and spare check
# ----------------------------------------------------------------

# The 1.0 floorplan check on the release's own databases, with the spare
# cells required at 0.9% of the standard-cell area or more
LP_SPARES_MIN_PCT = 0.9
LP_CHECK_FLOORPLAN = CHECK_FLOORPLAN_DB=$(LP_FLOW)/2_floorplan.odb CHECK_SPARES_MIN_PCT=$(LP_SPARES_MIN_PCT) \
                     FLOW_BUILD=$(LP_FLOW) $(RUN_OPENROAD) scripts/check_floorplan.tcl
LP_SPARES_CASE     = tests/cases/lp_spares_missing

.PHONY: lp-check-floorplan lp-check-floorplan-selftest
lp-check-floorplan: $(LP_FLOW)/4_place.odb
	CHECK_PLACED_DB=$(LP_FLOW)/4_place.odb $(LP_CHECK_FLOORPLAN)

# The placed database with every spare removed must fail on the spares alone
lp-check-floorplan-selftest: $(LP_FLOW)/4_place.odb
	@dir=$(LP_DIR)/selftest/lp_spares_missing; mkdir -p $$dir; \
	FLOW_BUILD=$(LP_FLOW) FLOW_CASE_OUT=$$dir/4_place.odb $(RUN_OPENROAD) $(LP_SPARES_CASE)/mutate.tcl > $$dir/mutate.log 2>&1 \
	  || { echo "FAIL lp_spares_missing: mutate.tcl failed, see $$dir/mutate.log"; exit 1; }; \
	if CHECK_PLACED_DB=$$dir/4_place.odb $(LP_CHECK_FLOORPLAN) > $$dir/check.log 2>&1; then \
	  echo "FAIL lp_spares_missing: the check passed a database without spares"; exit 1; \
	fi; \
	grep -q "^check_floorplan: FAILED" $$dir/check.log \
	  || { echo "FAIL lp_spares_missing: the check ended without its verdict, see $$dir/check.log"; exit 1; }; \
	for item in $$(cat $(LP_SPARES_CASE)/expected_failures); do \
	  grep -q "^FAIL $$item " $$dir/check.log || { echo "FAIL lp_spares_missing: no failure of $$item"; exit 1; }; \
	done; \
	echo "PASS lp_spares_missing: check_floorplan failed on $$(tr '\n' ' ' < $(LP_SPARES_CASE)/expected_failures)"

# ----------------------------------------------------------------
# Views, targets, scan, audit and pictures of the release
# ----------------------------------------------------------------

# The view, model check and target rules of 1.0, pointed at a release's
# final files in folders of its own: make targets named from $(1), the
# release folder $(2) with its flow folder $(3), the synthesized netlist
# $(4) and the sign-off level $(5), whose activity gives the clock power.
# Release 1.6 calls it as well.
define release_scripts
$(1)_view_files   = FLOW_BUILD=$(3) VIEWS_DIR=$(2)/views
$(1)_target_files = FINAL_ODB=$(3)/7_final.odb FINAL_NETLIST=$(3)/7_final.v \
                    FINAL_SPEF_SLOW=$(3)/7_final_slow.spef FINAL_SPEF_TYPICAL=$(3)/7_final_typ.spef \
                    TARGET_BUILD=$(2)/targets CHECK_PLACED_DB=$(3)/7_final.odb \
                    CHECK_FLOORPLAN_DB=$(3)/2_floorplan.odb CHECK_SPARES_MIN_PCT=$$(LP_SPARES_MIN_PCT)

.PHONY: $(1)-views $(1)-check-model $(1)-targets $(1)-port-slack $(1)-scan-shift $(1)-audit $(1)-picture $(1)-clock-power
$(1)-views: $(3)/7_final.odb
	$$(MAKE) --no-print-directory -j 3 views $$($(1)_view_files)

$(1)-check-model: $(1)-views
	$$(MAKE) --no-print-directory -j 3 check-model $$($(1)_view_files)
	$$(MAKE) --no-print-directory check-model-selftest $$($(1)_view_files)

$(1)-targets:
	$$(MAKE) --no-print-directory targets $$($(1)_target_files)

$(1)-port-slack:
	$$(MAKE) --no-print-directory port-slack $$($(1)_target_files) FLOW_BUILD=$(3)

$(1)-scan-shift: $(3)/7_final.odb
	$$(PYTHON) scripts/scan_shift.py --netlist $(3)/7_final.v --chains $(3)/reports/scan_chains.txt \
	  --out $(2)/scan_shift

$(1)-audit: $$(CELL_LISTS) $(3)/7_final.odb
	$$(AUDIT) $(4) $$(sort $$(wildcard $(3)/[2-7]_*.odb))

# Clock power of the final database on the release's own sign-off activity,
# and the idle and search windows of the idle power target
$(1)-clock-power:
	$$(MAKE) --no-print-directory clock-power CLOCK_POWER_ODB=$(3)/7_final.odb CLOCK_POWER_SPEF=$(3)/7_final_typ.spef \
	  CLOCK_POWER_ACTIVITY=build/signoff/$(5)/activity/activity.tcl \
	  CLOCK_POWER_IDLE_VCD=$(2)/targets/idle_power/idle.vcd \
	  CLOCK_POWER_SEARCH_VCD=$(2)/targets/idle_power/search.vcd CLOCK_POWER_BUILD=$(2)/clock_power

$(3)/reports/layout.inputs: $$(FLOW_SCRIPTS) flow/picture.tcl flow/picture.py $(3)/7_final.odb FORCE
	$$(call inputs_hash,$$(filter-out FORCE,$$^))

$(3)/reports/layout.png: $(3)/reports/layout.inputs
	@mkdir -p $(3)/logs
	FLOW_BUILD=$(3) $$(RUN_OPENROAD) -log $(3)/logs/picture.log flow/picture.tcl

$(1)-picture: $(3)/reports/layout.png
endef

$(eval $(call release_scripts,lp,$(LP_DIR),$(LP_FLOW),$(ECO1_SYNTH),bbrx-lp))

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

# The release's flow through placement with its floorplan and spare checks,
# the early sign-off on its placed database, and its bench
.PHONY: lp-early lp-bench
lp-early: $(LP_FLOW)/4_place.odb
	signoff run signoff/bbrx_lp.toml --early $(LP_FLOW)/4_place.odb --out build/signoff/lp-early

lp-bench: $(ECO1_DESIGN)
	signoff run signoff/bbrx_lp.toml --only lock,design,bench --out build/signoff/lp-bench

ci: lp-check-floorplan lp-check-floorplan-selftest lp-early lp-bench

# ----------------------------------------------------------------
# Clock tree pictures
# ----------------------------------------------------------------

# Release 1.1's tree and the release's own, drawn alike so that they can be
# set side by side. Both databases must exist: the rule writes the 1.1
# picture first and then fails on a missing 1.3 final database.
RUN_CLOCK_PICTURE = $(OPENROAD) -threads 1 -no_init -no_splash -exit

.PHONY: clock-picture
clock-picture:
	@test -f $(ECO1_FLOW)/7_final.odb || { echo "clock-picture: $(ECO1_FLOW)/7_final.odb is missing (make eco1)"; exit 1; }
	@mkdir -p $(ECO1_FLOW)/logs
	FLOW_BUILD=$(ECO1_FLOW) CLOCK_PICTURE_DB=$(ECO1_FLOW)/7_final.odb CLOCK_PICTURE_PNG=$(ECO1_FLOW)/reports/clock_tree.png \
	  CLOCK_PICTURE_TITLE="Release 1.1 clock tree, final database" \
	  $(RUN_CLOCK_PICTURE) -log $(ECO1_FLOW)/logs/clock_picture.log flow/clock_picture.tcl
	@test -f $(LP_FLOW)/7_final.odb || { echo "clock-picture: $(LP_FLOW)/7_final.odb is missing (make lp), release 1.3 picture not written"; exit 1; }
	@mkdir -p $(LP_FLOW)/logs
	FLOW_BUILD=$(LP_FLOW) CLOCK_PICTURE_DB=$(LP_FLOW)/7_final.odb CLOCK_PICTURE_PNG=$(LP_FLOW)/reports/clock_tree.png \
	  CLOCK_PICTURE_TITLE="Release 1.3 clock tree, final database" \
	  $(RUN_CLOCK_PICTURE) -log $(LP_FLOW)/logs/clock_picture.log flow/clock_picture.tcl
