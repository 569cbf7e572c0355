# ----------------------------------------------------------------
# stages.mk  -  flow stages from floorplan to final layout
# ----------------------------------------------------------------

FLOW_BUILD    ?= build/flow
OPENROAD      ?= openroad
FLOW_THREADS  ?= 8
FLOW_NETLIST  ?= $(FLOW_BUILD)/1_synth.v
FLOW_SDC      ?= constraints/bbrx_func.sdc
FLOW_DONT_USE ?= build/cells/dont_use.txt
FLOW_CLOCK_CELLS ?= build/cells/clock_cells.txt

export FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_DONT_USE FLOW_CLOCK_CELLS

RUN_OPENROAD   = $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit
FLOW_SCRIPTS   = flow/common.tcl flow/checks.tcl

# ----------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------

# A stage reruns when the content of its inputs or the tool changes: each stage's
# .inputs file holds their hashes and is rewritten only when one differs
STAGE_TOOLS := $(shell $(OPENROAD) -version 2>/dev/null)

define inputs_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "openroad $(STAGE_TOOLS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: floorplan pdn place cts grt route eco final check-floorplan check-floorplan-selftest flow-selftest ir-drop picture FORCE
FORCE:

FLOORPLAN_INPUTS = $(FLOW_SCRIPTS) flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl \
                   $(FLOW_NETLIST) $(FLOW_DONT_USE)
PDN_INPUTS       = $(FLOW_SCRIPTS) flow/pdn.tcl $(FLOW_BUILD)/2_floorplan.odb
PLACE_INPUTS     = $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl $(FLOW_BUILD)/3_pdn.odb $(FLOW_SDC) $(FLOW_DONT_USE)
CTS_INPUTS       = $(FLOW_SCRIPTS) flow/cts.tcl flow/clock_trim.tcl $(FLOW_BUILD)/4_place.odb $(FLOW_SDC) $(FLOW_DONT_USE) \
                   $(FLOW_CLOCK_CELLS)
GRT_INPUTS       = $(FLOW_SCRIPTS) flow/global_route.tcl $(FLOW_BUILD)/5_cts.odb $(FLOW_SDC) $(FLOW_DONT_USE) \
                   $(FLOW_CLOCK_CELLS)
ROUTE_INPUTS     = $(FLOW_SCRIPTS) flow/route.tcl $(FLOW_BUILD)/6_grt.odb $(FLOW_SDC) $(FLOW_DONT_USE) \
                   $(FLOW_CLOCK_CELLS)
ECO_INPUTS       = $(FLOW_SCRIPTS) flow/extract.tcl flow/eco.tcl $(FLOW_BUILD)/6_route.odb $(FLOW_SDC) $(FLOW_DONT_USE) \
                   $(FLOW_CLOCK_CELLS)
FINAL_INPUTS     = $(FLOW_SCRIPTS) flow/final.tcl flow/stream.py $(FLOW_BUILD)/6_eco.odb $(FLOW_SDC) \
                   $(FLOW_CLOCK_CELLS)
PICTURE_INPUTS   = $(FLOW_SCRIPTS) flow/picture.tcl flow/picture.py $(FLOW_BUILD)/7_final.odb
IR_INPUTS        = $(FLOW_SCRIPTS) flow/ir_drop.tcl $(FLOW_BUILD)/4_place.odb $(FLOW_SDC)

$(FLOW_BUILD)/2_floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call inputs_hash,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/3_pdn.inputs: $(PDN_INPUTS) FORCE
	$(call inputs_hash,$(PDN_INPUTS))

$(FLOW_BUILD)/4_place.inputs: $(PLACE_INPUTS) FORCE
	$(call inputs_hash,$(PLACE_INPUTS))

$(FLOW_BUILD)/5_cts.inputs: $(CTS_INPUTS) FORCE
	$(call inputs_hash,$(CTS_INPUTS))

$(FLOW_BUILD)/6_grt.inputs: $(GRT_INPUTS) FORCE
	$(call inputs_hash,$(GRT_INPUTS))

$(FLOW_BUILD)/6_route.inputs: $(ROUTE_INPUTS) FORCE
	$(call inputs_hash,$(ROUTE_INPUTS))

$(FLOW_BUILD)/6_eco.inputs: $(ECO_INPUTS) FORCE
	$(call inputs_hash,$(ECO_INPUTS))

$(FLOW_BUILD)/7_final.inputs: $(FINAL_INPUTS) FORCE
	$(call inputs_hash,$(FINAL_INPUTS))

$(FLOW_BUILD)/reports/layout.inputs: $(PICTURE_INPUTS) FORCE
	$(call inputs_hash,$(PICTURE_INPUTS))

$(FLOW_BUILD)/reports/ir_drop.inputs: $(IR_INPUTS) FORCE
	$(call inputs_hash,$(IR_INPUTS))

# ----------------------------------------------------------------
# Stages
# ----------------------------------------------------------------

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/3_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_place.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/4_place.log flow/place.tcl

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_cts.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/5_cts.log flow/cts.tcl

$(FLOW_BUILD)/6_grt.odb: $(FLOW_BUILD)/6_grt.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/6_grt.log flow/global_route.tcl

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/6_route.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/6_route.log flow/route.tcl

$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_eco.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	FLOW_EXTRACT_DB=$(FLOW_BUILD)/6_route.odb FLOW_EXTRACT_SPEF=$(FLOW_BUILD)/eco/6_route \
	  $(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/6_eco_extract.log flow/extract.tcl
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/6_eco.log flow/eco.tcl

# The GDS is streamed in the same session as the database it comes from
$(FLOW_BUILD)/7_final.odb $(FLOW_BUILD)/7_final.gds &: $(FLOW_BUILD)/7_final.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/7_final.log flow/final.tcl

$(FLOW_BUILD)/reports/layout.png: $(FLOW_BUILD)/reports/layout.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/picture.log flow/picture.tcl

$(FLOW_BUILD)/reports/ir_drop.rpt: $(FLOW_BUILD)/reports/ir_drop.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/ir_drop.log flow/ir_drop.tcl

floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn:       $(FLOW_BUILD)/3_pdn.odb
place:     $(FLOW_BUILD)/4_place.odb
cts:       $(FLOW_BUILD)/5_cts.odb
grt:       $(FLOW_BUILD)/6_grt.odb
route:     $(FLOW_BUILD)/6_route.odb
eco:       $(FLOW_BUILD)/6_eco.odb
final:     $(FLOW_BUILD)/7_final.odb $(FLOW_BUILD)/7_final.gds
picture:   $(FLOW_BUILD)/reports/layout.png
ir-drop:   $(FLOW_BUILD)/reports/ir_drop.rpt

# ----------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------

check-floorplan: $(FLOW_BUILD)/4_place.odb
	$(RUN_OPENROAD) scripts/check_floorplan.tcl

# Each case makes a bad database (mutate.tcl) or bad settings (settings.tcl) and lists
# the items the check must fail on; a case passes only when the check fails on all of them.
FLOORPLAN_CASES = $(sort $(wildcard tests/cases/floorplan_*))

check-floorplan-selftest: $(FLOW_BUILD)/4_place.odb
	@test -n "$(FLOORPLAN_CASES)" || { echo "no floorplan check cases"; exit 1; }
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case); dir=$(FLOW_BUILD)/selftest/$$name; mkdir -p $$dir; \
	  placed=$(FLOW_BUILD)/4_place.odb; settings=; \
	  if [ -f $$case/mutate.tcl ]; then \
	    FLOW_CASE_OUT=$$dir/4_place.odb $(RUN_OPENROAD) $$case/mutate.tcl > $$dir/mutate.log 2>&1 \
	      || { echo "FAIL $$name: mutate.tcl failed, see $$dir/mutate.log"; exit 1; }; \
	    placed=$$dir/4_place.odb; \
	  fi; \
	  if [ -f $$case/settings.tcl ]; then settings=$$case/settings.tcl; fi; \
	  if CHECK_PLACED_DB=$$placed CHECK_SETTINGS=$$settings \
	       $(RUN_OPENROAD) scripts/check_floorplan.tcl > $$dir/check.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^check_floorplan: FAILED" $$dir/check.log \
	    || { echo "FAIL $$name: the check ended without its verdict, see $$dir/check.log"; exit 1; }; \
	  for item in $$(cat $$case/expected_failures); do \
	    grep -q "^FAIL $$item " $$dir/check.log \
	      || { echo "FAIL $$name: no failure of $$item, see $$dir/check.log"; exit 1; }; \
	  done; \
	  echo "PASS $$name: check_floorplan failed on $$(tr '\n' ' ' < $$case/expected_failures)"; \
	done

# ----------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------

# The stages stop on an SDC query that matches nothing, an unconstrained endpoint,
# an illegal macro or an unconnected supply (flow/checks.tcl). Each case faults the
# placed database in memory or a copy of the SDC, runs the checks it names, and
# passes only when every line of its expected file appears in the check's log.
# The cases run side by side, one thread each.
FLOW_CHECK_CASES = $(sort $(wildcard tests/cases/flow_*))

flow-selftest: $(FLOW_BUILD)/4_place.odb
	@test -n "$(FLOW_CHECK_CASES)" || { echo "no stage check cases"; exit 1; }
	@for case in $(FLOW_CHECK_CASES); do \
	  dir=$(FLOW_BUILD)/selftest/$$(basename $$case); rm -rf $$dir; mkdir -p $$dir; \
	  { if FLOW_BUILD=$$dir FLOW_CHECK_CASE=$$case FLOW_CHECK_DB=$(FLOW_BUILD)/4_place.odb \
	      $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/check_stages.tcl > $$dir/check.log 2>&1; \
	    then echo 0; else echo $$?; fi > $$dir/status; } & \
	done; wait
	@for case in $(FLOW_CHECK_CASES); do \
	  name=$$(basename $$case); log=$(FLOW_BUILD)/selftest/$$name/check.log; \
	  test "$$(cat $(FLOW_BUILD)/selftest/$$name/status)" != 0 \
	    || { echo "FAIL $$name: the checks exited 0 on a bad input, see $$log"; exit 1; }; \
	  grep -q "^check_stage $$name: FAILED" $$log \
	    || { echo "FAIL $$name: the checks did not fail, see $$log"; exit 1; }; \
	  while read -r line; do \
	    grep -q "^$$line " $$log || { echo "FAIL $$name: no '$$line' in $$log"; exit 1; }; \
	  done < $$case/expected; \
	  echo "PASS $$name: $$(paste -sd, $$case/expected | sed "s/,/, /g")"; \
	done

# CI runs the flow through placement with these checks in each stage
ci: flow-selftest

# ----------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------

# Every view is taken from the final database as it stands (make final builds
# it). The final files enter each view's input hash but are no prerequisites,
# so that a copy of a final database in another FLOW_BUILD serves as well.
VIEWS_DIR     ?= build/views
VIEW_THREADS  ?= 3
VIEW_CORNERS   = slow typ fast
VIEW_MODES     = func shift
FINAL_DB       = $(FLOW_BUILD)/7_final.odb
FINAL_SPEF     = $(FLOW_BUILD)/7_final_$(1).spef
RUN_VIEW       = FLOW_VIEWS=$(VIEWS_DIR) $(OPENROAD) -threads $(VIEW_THREADS) -no_init -no_splash -exit

VIEW_NETLISTS  = $(VIEWS_DIR)/bbrx.v $(VIEWS_DIR)/bbrx_power.v
VIEW_SPEFS     = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/bbrx_$(corner).spef)
VIEW_SDCS      = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/bbrx_$(mode)_$(corner).sdc))
VIEW_LIBERTY   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,early late,$(VIEWS_DIR)/bbrx_$(mode)_$(corner)_$(side).lib)))

.PHONY: views views-gds views-netlist views-spef views-sdc views-lef views-liberty views-selftest
views: views-gds views-netlist views-spef views-sdc views-lef views-liberty

views-gds:     $(VIEWS_DIR)/bbrx.gds
views-netlist: $(VIEW_NETLISTS)
views-spef:    $(VIEW_SPEFS)
views-sdc:     $(VIEW_SDCS)
views-lef:     $(VIEWS_DIR)/bbrx.lef
views-liberty: $(VIEW_LIBERTY)

# Layout and parasitics as the final stage wrote them
$(VIEWS_DIR)/gds.inputs: FORCE
	$(call inputs_hash,$(FLOW_BUILD)/7_final.gds)

$(VIEWS_DIR)/bbrx.gds: $(VIEWS_DIR)/gds.inputs
	cp $(FLOW_BUILD)/7_final.gds $@

$(VIEWS_DIR)/spef_%.inputs: FORCE
	$(call inputs_hash,$(call FINAL_SPEF,$*))

$(VIEWS_DIR)/bbrx_%.spef: $(VIEWS_DIR)/spef_%.inputs
	cp $(call FINAL_SPEF,$*) $@

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef_$(corner).inputs)

# Routed netlist, with and without supply pins
NETLIST_VIEW_SCRIPTS = $(FLOW_SCRIPTS) flow/views_common.tcl flow/view_netlist.tcl

$(VIEWS_DIR)/netlist.inputs: $(NETLIST_VIEW_SCRIPTS) FORCE
	$(call inputs_hash,$(NETLIST_VIEW_SCRIPTS) $(FINAL_DB))

$(VIEW_NETLISTS) &: $(VIEWS_DIR)/netlist.inputs
	@mkdir -p $(VIEWS_DIR)/logs
	$(RUN_VIEW) -log $(VIEWS_DIR)/logs/netlist.log flow/view_netlist.tcl

# Stand-alone SDC of each mode and corner, re-read against the original slacks
SDC_VIEW_SCRIPTS = $(FLOW_SCRIPTS) flow/views_common.tcl flow/view_sdc.tcl scripts/check_sdc.tcl

define sdc_view
$(VIEWS_DIR)/sdc/bbrx_$(1)_$(2).inputs: $(SDC_VIEW_SCRIPTS) constraints/bbrx_$(1).sdc FORCE
	$$(call inputs_hash,$(SDC_VIEW_SCRIPTS) constraints/bbrx_$(1).sdc $(FINAL_DB) $(call FINAL_SPEF,$(2)))

$(VIEWS_DIR)/bbrx_$(1)_$(2).sdc: $(VIEWS_DIR)/sdc/bbrx_$(1)_$(2).inputs
	@mkdir -p $(VIEWS_DIR)/logs
	FLOW_VIEW_MODE=$(1) FLOW_VIEW_CORNER=$(2) $$(RUN_VIEW) -log $(VIEWS_DIR)/logs/sdc_$(1)_$(2).log flow/view_sdc.tcl
	FLOW_VIEW_MODE=$(1) FLOW_VIEW_CORNER=$(2) $$(RUN_VIEW) -log $(VIEWS_DIR)/logs/check_sdc_$(1)_$(2).log scripts/check_sdc.tcl
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_view,$(mode),$(corner)))))

# Abstract, read back against the layout. The rule writes the first line,
# which the committed copy carries too.
LEF_VIEW_SCRIPTS = $(FLOW_SCRIPTS) flow/views_common.tcl flow/view_abstract.tcl scripts/check_abstract.tcl

$(VIEWS_DIR)/abstract.inputs: $(LEF_VIEW_SCRIPTS) FORCE
	$(call inputs_hash,$(LEF_VIEW_SCRIPTS) $(FINAL_DB))

$(VIEWS_DIR)/bbrx.lef: $(VIEWS_DIR)/abstract.inputs
	@mkdir -p $(VIEWS_DIR)/logs
	$(RUN_VIEW) -log $(VIEWS_DIR)/logs/abstract.log flow/view_abstract.tcl
	{ echo "# bbrx.lef, written by make views-lef from the final database"; cat $(VIEWS_DIR)/abstract/bbrx.lef; } > $@
	CHECK_ABSTRACT=$@ $(RUN_VIEW) -log $(VIEWS_DIR)/logs/check_abstract.log scripts/check_abstract.tcl

# Early and late timing models of each mode and corner, one corner a
# session. They take the input slews that the functional SDC view of their
# corner records.
LIBERTY_VIEW_SCRIPTS = $(FLOW_SCRIPTS) flow/views_common.tcl flow/view_liberty.tcl

define liberty_view
$(VIEWS_DIR)/liberty/bbrx_$(1)_$(2).inputs: $(LIBERTY_VIEW_SCRIPTS) constraints/bbrx_$(1).sdc $(VIEWS_DIR)/bbrx_func_$(2).sdc FORCE
	$$(call inputs_hash,$(LIBERTY_VIEW_SCRIPTS) constraints/bbrx_$(1).sdc $(VIEWS_DIR)/sdc/bbrx_func_$(2).slews $(FINAL_DB) $(call FINAL_SPEF,$(2)))

$(VIEWS_DIR)/bbrx_$(1)_$(2)_early.lib $(VIEWS_DIR)/bbrx_$(1)_$(2)_late.lib &: $(VIEWS_DIR)/liberty/bbrx_$(1)_$(2).inputs
	@mkdir -p $(VIEWS_DIR)/logs
	FLOW_VIEW_MODE=$(1) FLOW_VIEW_CORNER=$(2) $$(RUN_VIEW) -log $(VIEWS_DIR)/logs/liberty_$(1)_$(2).log flow/view_liberty.tcl
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

# ----------------------------------------------------------------
# Timing model check
# ----------------------------------------------------------------

# A test top times the block's ports flat, with the routed netlist and its
# parasitics, in each mode and corner. The same top around the models, read
# as the integration notes give it, must be no more than 20 ps optimistic on
# any check. Every mode and corner runs, and any miss fails the target at
# the end.
CHECK_MODEL_DIR     = $(VIEWS_DIR)/check_model
CHECK_MODEL_SCRIPTS = flow/common.tcl flow/views_common.tcl scripts/check_model.tcl
CHECK_MODEL_WEAK    = slow fast
CHECK_MODEL_RUNS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)_nominal) \
                        $(foreach corner,$(CHECK_MODEL_WEAK),$(mode)_$(corner)_weak))
CHECK_MODEL_FLAT    = $(foreach run,$(CHECK_MODEL_RUNS),$(CHECK_MODEL_DIR)/flat_$(run).txt)
RUN_CHECK_MODEL     = FLOW_VIEWS=$(VIEWS_DIR) sta -threads $(VIEW_THREADS) -no_init -exit scripts/check_model.tcl

# Prints the check's own lines of a log, which must hold a verdict
define model_lines
{ awk '/^Models /{shown = 1} shown || /^(check_model|Error)/' $(1); \
  grep -q '^check_model [a-z]* [a-z]* [a-z]*: [A-Z]*' $(1) || { echo "check_model: no verdict in $(1)"; false; }; }
endef

define model_flat
$(CHECK_MODEL_DIR)/flat_$(1)_$(2)_$(3).inputs: $(CHECK_MODEL_SCRIPTS) $(VIEWS_DIR)/bbrx.v $(VIEWS_DIR)/bbrx_$(2).spef FORCE
	$$(call inputs_hash,$(CHECK_MODEL_SCRIPTS) $(VIEWS_DIR)/bbrx.v $(VIEWS_DIR)/bbrx_$(2).spef)

$(CHECK_MODEL_DIR)/flat_$(1)_$(2)_$(3).txt: $(CHECK_MODEL_DIR)/flat_$(1)_$(2)_$(3).inputs
	CHECK_SIDE=flat CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_CONDITION=$(3) $(RUN_CHECK_MODEL) \
	  > $(CHECK_MODEL_DIR)/flat_$(1)_$(2)_$(3).log 2>&1 || { $(call model_lines,$(CHECK_MODEL_DIR)/flat_$(1)_$(2)_$(3).log); exit 1; }
endef
$(foreach run,$(CHECK_MODEL_RUNS),$(eval $(call model_flat,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(word 3,$(subst _, ,$(run))))))

.PHONY: check-model check-model-selftest check-model-1v1
check-model: $(VIEW_LIBERTY) $(CHECK_MODEL_FLAT)
	@status=0; for run in $(CHECK_MODEL_RUNS); do \
	  set -- $$(echo $$run | tr _ ' '); log=$(CHECK_MODEL_DIR)/model_$$run.log; \
	  CHECK_MODE=$$1 CHECK_CORNER=$$2 CHECK_CONDITION=$$3 $(RUN_CHECK_MODEL) > $$log 2>&1 || status=1; \
	  $(call model_lines,$$log) || status=1; \
	done; exit $$status

# The late model given to the hold side must fail the check
MODEL_CASE = tests/cases/model_late_for_hold

check-model-selftest: $(VIEWS_DIR)/bbrx_func_fast_late.lib $(CHECK_MODEL_DIR)/flat_func_fast_nominal.txt
	@log=$(CHECK_MODEL_DIR)/selftest_late_for_hold.log; status=0; \
	CHECK_MODE=func CHECK_CORNER=fast CHECK_EARLY_LIB=$(VIEWS_DIR)/bbrx_func_fast_late.lib \
	  $(RUN_CHECK_MODEL) > $$log 2>&1 || status=$$?; \
	$(call model_lines,$$log); \
	if [ $$status -ne 1 ]; then echo "check-model-selftest: exit $$status on $(MODEL_CASE), expected 1"; exit 1; fi; \
	while read -r line; do \
	  grep -qF "$$line" $$log || { echo "check-model-selftest: no '$$line' in $$log"; exit 1; }; \
	done < $(MODEL_CASE)/expected; \
	echo "check-model-selftest: the check failed on $(MODEL_CASE), as it must"

# Release 1.1's models, one a corner, read as its notes gave them (one file
# for both sides, under the chip's derates), must fail the check with the
# lines of the case
RELEASE_1V1_COMMIT = adc65b6
MODEL_1V1_CASE     = tests/cases/model_release_1v1

check-model-1v1: $(foreach corner,$(VIEW_CORNERS),$(CHECK_MODEL_DIR)/flat_func_$(corner)_nominal.txt)
	@mkdir -p $(CHECK_MODEL_DIR)/release_1v1
	@status=0; for corner in $(VIEW_CORNERS); do \
	  lib=$(CHECK_MODEL_DIR)/release_1v1/bbrx_$$corner.lib; \
	  git show $(RELEASE_1V1_COMMIT):views/bbrx_$$corner.lib > $$lib || exit 1; \
	  log=$(CHECK_MODEL_DIR)/release_1v1/model_func_$$corner.log; result=0; \
	  CHECK_MODE=func CHECK_CORNER=$$corner CHECK_READING=single CHECK_LIB=$$lib \
	    $(RUN_CHECK_MODEL) > $$log 2>&1 || result=$$?; \
	  $(call model_lines,$$log); \
	  if [ $$result -ne 1 ]; then echo "check-model-1v1: exit $$result at the $$corner corner, expected 1"; status=1; fi; \
	  while read -r line; do \
	    grep -qF "$$line" $$log || { echo "check-model-1v1: no '$$line' at the $$corner corner"; status=1; }; \
	  done < $(MODEL_1V1_CASE)/expected_$$corner; \
	done; \
	test $$status = 0 && echo "check-model-1v1: release 1.1's models failed the check at every corner, as they must"; \
	exit $$status

# ----------------------------------------------------------------
# View checks on bad inputs
# ----------------------------------------------------------------

# Each case's mutate.tcl writes a bad copy of a built view to FLOW_CASE_OUT.
# The view's check must then exit 1 and print every line of the case's
# expected file.
VIEW_SELFTEST = $(VIEWS_DIR)/selftest

define expect_view_failure
	@mkdir -p $(VIEW_SELFTEST)
	@FLOW_CASE_OUT=$(VIEW_SELFTEST)/$(1).$(2) $(RUN_VIEW) tests/cases/$(1)/mutate.tcl > $(VIEW_SELFTEST)/$(1).mutate.log 2>&1 \
	  || { echo "FAIL $(1): mutate.tcl failed, see $(VIEW_SELFTEST)/$(1).mutate.log"; exit 1; }
	@log=$(VIEW_SELFTEST)/$(1).log; status=0; \
	$(3) $(RUN_VIEW) $(4) > $$log 2>&1 || status=$$?; \
	grep -v '^\[' $$log; \
	if [ $$status -ne 1 ]; then echo "FAIL $(1): exit $$status on a bad view, see $$log"; exit 1; fi; \
	while read -r line; do \
	  grep -qF "$$line" $$log || { echo "FAIL $(1): no '$$line' in $$log"; exit 1; }; \
	done < tests/cases/$(1)/expected; \
	echo "PASS $(1): the check failed on the bad view, as it must"
endef

.PHONY: views-selftest-abstract views-selftest-sdc
views-selftest: views-selftest-abstract views-selftest-sdc

views-selftest-abstract: $(VIEWS_DIR)/bbrx.lef
	$(call expect_view_failure,views_abstract,lef,CHECK_ABSTRACT=$(VIEW_SELFTEST)/views_abstract.lef,scripts/check_abstract.tcl)

views-selftest-sdc: $(VIEWS_DIR)/bbrx_func_slow.sdc
	$(call expect_view_failure,views_sdc,sdc,FLOW_VIEW_MODE=func FLOW_VIEW_CORNER=slow CHECK_SDC=$(VIEW_SELFTEST)/views_sdc.sdc,scripts/check_sdc.tcl)
