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

VIEWS_DIR     ?= build/views
VIEW_CORNERS   = slow fast
VIEW_INPUTS    = $(FLOW_SCRIPTS) flow/views.tcl $(FLOW_BUILD)/7_final.odb $(FLOW_SDC)

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/bbrx_$(corner).lib) $(VIEWS_DIR)/bbrx.gds

$(VIEWS_DIR)/views.inputs: $(VIEW_INPUTS) FORCE
	$(call inputs_hash,$(VIEW_INPUTS))

# The abstract comes with the slow model
$(VIEWS_DIR)/bbrx_slow.lib $(VIEWS_DIR)/bbrx.lef &: $(VIEWS_DIR)/views.inputs
	FLOW_VIEW_CORNER=slow FLOW_VIEWS=$(VIEWS_DIR) $(RUN_OPENROAD) -log $(VIEWS_DIR)/views_slow.log flow/views.tcl

$(VIEWS_DIR)/bbrx_fast.lib: $(VIEWS_DIR)/views.inputs
	FLOW_VIEW_CORNER=fast FLOW_VIEWS=$(VIEWS_DIR) $(RUN_OPENROAD) -log $(VIEWS_DIR)/views_fast.log flow/views.tcl

# Netlist, parasitics, constraints and layout as routed
$(VIEWS_DIR)/bbrx.gds: $(FLOW_BUILD)/7_final.gds $(VIEWS_DIR)/bbrx_slow.lib $(VIEWS_DIR)/bbrx_fast.lib
	cp $(FLOW_BUILD)/7_final.v $(VIEWS_DIR)/bbrx.v
	$(foreach corner,$(VIEW_CORNERS),cp $(FLOW_BUILD)/7_final_$(corner).spef $(VIEWS_DIR)/bbrx_$(corner).spef;)
	cp constraints/bbrx_func.sdc constraints/bbrx_shift.sdc $(VIEWS_DIR)/
	cp $(FLOW_BUILD)/7_final.gds $@
