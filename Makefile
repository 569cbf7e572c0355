# ------------------------------------------------------------------
# Makefile  -  bbrx build, flow and sign-off targets
# ------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# yosys-abc writes its scratch files here
export TMPDIR ?= /tmp

PYTHON    ?= python3
THREADS    = 4
CELLS_DIR  = build/cells
FLOW_DIR   = build/flow

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so the rules
# behind it rerun on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------
# Approved cells
# ------------------------------------------------------------------

CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LISTS   = $(CELLS_DIR)/approved.txt $(CELLS_DIR)/clock_cells.txt $(CELLS_DIR)/dont_use.txt

.PHONY: cells
cells: $(CELL_LISTS)

$(CELLS_DIR)/cells.sha256: FORCE
	$(call stamp,scripts/cell_list.py $(CELL_LIBERTY))

$(CELL_LISTS) &: $(CELLS_DIR)/cells.sha256
	$(PYTHON) scripts/cell_list.py --liberty $(CELL_LIBERTY) --out $(CELLS_DIR)

# ------------------------------------------------------------------
# Synthesis and placement stages
# ------------------------------------------------------------------

include flow/synth.mk
include flow/stages.mk
include scripts/targets.mk
include flow/eco1.mk
include flow/lp.mk
include flow/v16.mk
include tb/crossing_check.mk
include tb/tracking_check.mk

# ------------------------------------------------------------------
# Cell audit
# ------------------------------------------------------------------

AUDIT      = $(PYTHON) scripts/audit_cells.py --cells $(CELLS_DIR) --liberty $(CELL_LIBERTY)
AUDIT_CASE = tests/cases/audit_banned

# The synthesized netlist, and every stage database built so far
.PHONY: audit
audit: $(CELL_LISTS) $(FLOW_DIR)/1_synth.v
	$(AUDIT) $(FLOW_DIR)/1_synth.v $(sort $(wildcard $(FLOW_DIR)/[2-7]_*.odb))

# The audit must fail on a netlist with banned cells, in both of its views
.PHONY: audit-selftest
audit-selftest: $(CELL_LISTS)
	AUDIT_ODB=$(CELLS_DIR)/audit_banned.odb openroad -no_init -no_splash -threads 1 -exit $(AUDIT_CASE)/netlist_to_odb.tcl > $(CELLS_DIR)/audit_banned_odb.log
	@for netlist in $(AUDIT_CASE)/netlist.v $(CELLS_DIR)/audit_banned.odb; do \
	  status=0; \
	  $(AUDIT) $$netlist > $(CELLS_DIR)/audit_banned.log || status=$$?; \
	  cat $(CELLS_DIR)/audit_banned.log; \
	  if [ $$status -ne 1 ]; then echo "audit-selftest: exit $$status on $$netlist, expected 1"; exit 1; fi; \
	  while read -r line; do \
	    grep -qF "$$line" $(CELLS_DIR)/audit_banned.log || { echo "audit-selftest: '$$line' missing for $$netlist"; exit 1; }; \
	  done < $(AUDIT_CASE)/expected.txt; \
	done
	@echo "audit-selftest: the audit failed on $(AUDIT_CASE) as expected"

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------

SCAN_OUT     = build/scan_shift
SCAN_CHAINS  = $(FLOW_DIR)/reports/scan_chains.txt
SCAN_NETLIST = $(if $(wildcard $(FLOW_DIR)/7_final.v),$(FLOW_DIR)/7_final.v,$(FLOW_DIR)/4_place.v)
SCAN_SHIFT   = $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# Until the final netlist exists, the chains are flushed on the placed database's netlist
$(FLOW_DIR)/4_place.v: $(FLOW_DIR)/4_place.odb scripts/write_netlist.tcl
	$(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/write_netlist.tcl > $(FLOW_DIR)/logs/write_netlist.log

.PHONY: scan-shift scan-shift-selftest check-shift
scan-shift: $(SCAN_NETLIST)
	$(SCAN_SHIFT) --out $(SCAN_OUT)

# Chain 3 broken in a copy of the netlist must fail, and the other chains still shift
scan-shift-selftest: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_OUT)/selftest; status=0; $(SCAN_SHIFT) --out $(SCAN_OUT)/selftest --break-chain 3 > $(SCAN_OUT)/selftest.log 2>&1 || status=$$?; \
	cat $(SCAN_OUT)/selftest.log; \
	if [ $$status -ne 1 ]; then echo "scan-shift-selftest: exit $$status on a broken chain, expected 1"; exit 1; fi; \
	grep -q "^SCAN CHAIN 3 FAIL " $(SCAN_OUT)/selftest.log || { echo "scan-shift-selftest: chain 3 not failed"; exit 1; }; \
	for chain in 0 1 2 4 5 6 7; do \
	  grep -q "^SCAN CHAIN $$chain PASS " $(SCAN_OUT)/selftest.log || { echo "scan-shift-selftest: chain $$chain did not pass"; exit 1; }; \
	done
	@echo "scan-shift-selftest: the simulation failed on the broken chain 3 alone, as it must"

# CI flushes the placed chains, breaks one, and reads the shift constraints
ci: scan-shift scan-shift-selftest check-shift

# The shift constraints after stitching: no query that matches nothing, no untimed endpoint
check-shift: $(FLOW_DIR)/4_place.odb
	$(RUN_OPENROAD) scripts/check_shift.tcl

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Supply feed points for the sign-off drop analysis, from the grid stage
POWER_SOURCES = $(FLOW_DIR)/reports/bbrx.sources.toml

.PHONY: power-sources
power-sources: $(POWER_SOURCES)

$(POWER_SOURCES): $(FLOW_DIR)/3_pdn.odb flow/common.tcl flow/feeds.tcl scripts/power_sources.tcl
	openroad -no_init -no_splash -threads 1 -exit scripts/power_sources.tcl > $(FLOW_DIR)/logs/power_sources.log

# The whole sign-off of every release that the checkout builds. Release 1.0
# is rebuilt to GDS from the checkout, then the 1.1 ECO on its database,
# release 1.3's own layout of the 1.1 synthesis and release 1.6's own
# layout of its patched sources. The hand-off views of 1.1, 1.3 and 1.6 come
# from their final databases. The command runs with every check on each
# release in turn and records its figures in runs/, while the project's own
# target scripts run beside it on the same release. Then the timing model
# checks, the scan shift simulations, the cell audits, the layout pictures,
# the comparisons of 1.3 with 1.1 and of 1.6 with 1.3, and the clock power
# of 1.3 and 1.6. Every part runs even when one before it fails, and the
# target fails if any did. With -j 2 the layouts of 1.3 and 1.6 are built
# beside release 1.0's. Releases 1.4 and 1.5, metal changes on 1.3, are not
# built here (flow/eco2.mk and flow/eco3.mk, README).
SIGNOFF_OUT      = build/signoff/bbrx
ECO1_SIGNOFF_OUT = build/signoff/bbrx-eco1
LP_SIGNOFF_OUT   = build/signoff/bbrx-lp
V16_SIGNOFF_OUT  = build/signoff/bbrx-v16
SIGNOFF_CORES    = 10

.PHONY: signoff
signoff: cells final power-sources eco1 lp v16
	@status=0; \
	$(MAKE) --no-print-directory -j 3 views FLOW_BUILD=$(ECO1_FLOW) || status=1; \
	$(MAKE) --no-print-directory lp-views || status=1; \
	$(MAKE) --no-print-directory v16-views || status=1; \
	{ $(MAKE) --no-print-directory targets > build/targets.log 2>&1; echo $$? > build/targets.status; } & \
	signoff run signoff/bbrx.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT) || status=1; \
	wait; cat build/targets.log; test "$$(cat build/targets.status)" = 0 || status=1; \
	{ $(MAKE) --no-print-directory eco1-targets > $(ECO1_DIR)/targets.log 2>&1; echo $$? > $(ECO1_DIR)/targets.status; } & \
	signoff run signoff/bbrx_eco1.toml -j $(SIGNOFF_CORES) --record --out $(ECO1_SIGNOFF_OUT) || status=1; \
	wait; cat $(ECO1_DIR)/targets.log; test "$$(cat $(ECO1_DIR)/targets.status)" = 0 || status=1; \
	{ $(MAKE) --no-print-directory lp-targets > $(LP_DIR)/targets.log 2>&1; echo $$? > $(LP_DIR)/targets.status; } & \
	signoff run signoff/bbrx_lp.toml -j $(SIGNOFF_CORES) --record --out $(LP_SIGNOFF_OUT) || status=1; \
	wait; cat $(LP_DIR)/targets.log; test "$$(cat $(LP_DIR)/targets.status)" = 0 || status=1; \
	{ $(MAKE) --no-print-directory v16-targets > $(V16_DIR)/targets.log 2>&1; echo $$? > $(V16_DIR)/targets.status; } & \
	signoff run signoff/bbrx_v16.toml -j $(SIGNOFF_CORES) --record --out $(V16_SIGNOFF_OUT) || status=1; \
	wait; cat $(V16_DIR)/targets.log; test "$$(cat $(V16_DIR)/targets.status)" = 0 || status=1; \
	$(MAKE) --no-print-directory -j 3 check-model FLOW_BUILD=$(ECO1_FLOW) || status=1; \
	$(MAKE) --no-print-directory lp-check-model || status=1; \
	$(MAKE) --no-print-directory check-model-selftest check-model-1v1 FLOW_BUILD=$(ECO1_FLOW) || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory eco1-scan-shift || status=1; \
	$(MAKE) --no-print-directory audit || status=1; \
	$(MAKE) --no-print-directory eco1-audit || status=1; \
	$(MAKE) --no-print-directory picture || status=1; \
	$(MAKE) --no-print-directory eco1-picture || status=1; \
	$(MAKE) --no-print-directory lp-scan-shift lp-audit lp-picture clock-picture || status=1; \
	$(MAKE) --no-print-directory compare-release compare-release-selftest || status=1; \
	$(MAKE) --no-print-directory lp-clock-power selftest-clock-power || status=1; \
	$(MAKE) --no-print-directory v16-check-model || status=1; \
	$(MAKE) --no-print-directory v16-scan-shift v16-audit v16-picture || status=1; \
	$(MAKE) --no-print-directory v16-compare-release v16-clock-power || status=1; \
	exit $$status

.PHONY: bench
bench:
	signoff run signoff/bbrx.toml --only design,bench --out build/signoff/bench

.PHONY: early
early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/bbrx.toml --early $(FLOW_DIR)/4_place.odb --out build/signoff/early

# ------------------------------------------------------------------
# Pin tables of the integration notes
# ------------------------------------------------------------------

PIN_TABLE_LEF    ?= $(VIEWS_DIR)/bbrx.lef
PIN_TABLE_SCRIPT  = $(PYTHON) scripts/pin_table.py
PIN_TABLE_CASES   = $(sort $(wildcard tests/cases/pin_table_*))

# Reads the abstract that 'make views' writes, and does not build it
.PHONY: pin-table pin-table-selftest
pin-table:
	$(PIN_TABLE_SCRIPT) --lef $(PIN_TABLE_LEF) --pins doc/pins.inc --supply doc/supply_pins.inc

# Each case is a bad abstract; the generator must exit 1 with the case's line
pin-table-selftest:
	@test -n "$(PIN_TABLE_CASES)" || { echo "no pin table cases"; exit 1; }
	@for case in $(PIN_TABLE_CASES); do \
	  name=$$(basename $$case); dir=build/pin_table/$$name; mkdir -p $$dir; status=0; \
	  $(PIN_TABLE_SCRIPT) --lef $$case/bbrx.lef --pins $$dir/pins.inc --supply $$dir/supply_pins.inc \
	    > $$dir/pin_table.log 2>&1 || status=$$?; \
	  cat $$dir/pin_table.log; \
	  if [ $$status -ne 1 ]; then echo "FAIL $$name: exit $$status on a bad abstract, expected 1"; exit 1; fi; \
	  grep -qxF "$$(cat $$case/expected)" $$dir/pin_table.log \
	    || { echo "FAIL $$name: no '$$(cat $$case/expected)' in $$dir/pin_table.log"; exit 1; }; \
	  echo "PASS $$name: the generator failed as expected"; \
	done

ci: pin-table-selftest

# ------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------

# The demonstration must pass, and must fail on a frame with one corrupted byte
.PHONY: model
model:
	$(PYTHON) model/demo.py
	@mkdir -p build/model
	@if $(PYTHON) model/demo.py --corrupt-byte 3 > build/model/demo_corrupt.log 2>&1; then \
	  echo "model: the demonstration passed a corrupted frame"; exit 1; fi
	@grep -q "DEMO FAIL" build/model/demo_corrupt.log || { echo "model: no DEMO FAIL on a corrupted frame"; exit 1; }
	@echo "model: the demonstration fails on a corrupted frame, as it must"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The flow through placement with its stage checks, the early sign-off on the
# placed database, the floorplan check, and the bench. Mutants and coverage
# run on release 1.6's sources (flow/v16.mk), since 1.0's RTL and bench are
# frozen.
.PHONY: ci
ci: model audit-selftest audit check-floorplan-selftest check-floorplan early
	signoff run signoff/bbrx.toml --only lock,design,bench --out build/signoff/ci
