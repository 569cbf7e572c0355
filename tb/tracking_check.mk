# ----------------------------------------------------------------
# tracking_check.mk  -  start checker bound into the tracking unit
# ----------------------------------------------------------------

TRACKING_DIR     = build/tracking_check
TRACKING_CHECKER = tb/bbrx_tb_tracking_check.sv

# One simulation of three runs, so that the checker's counts cover every
# start of the phases, tracking_start and tracking cases. The phases run
# goes first, as in its bench entry, because its watchdog counts from
# time 0.
TRACKING_RUNS    = phases,tracking_start,tracking

# Sources of a build from its design.json, RTL then bench, with the
# checker from the same copy. Paths are absolute, as for the crossing
# check, so that no include folder stands in for a copy's file.
tracking_sources = $(CROSSING_MODELS) \
                   $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
                     print(" ".join(sys.argv[2] + "/" + name for name in design["files"] + design["bench"]["files"]))' $(1) $(CURDIR)) \
                   $(CURDIR)/$(2)/$(TRACKING_CHECKER)

TRACKING_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -O1 \
                     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                     --top-module bbrx_tb -o bench

# The build must have read the tracking unit and the checker from the copy
tracking_read      = grep -q '$(CURDIR)/$(2)/rtl/bbrx_tracking.sv' $(1)/obj/Vbbrx_tb__ver.d \
                     && grep -q '$(CURDIR)/$(2)/$(TRACKING_CHECKER)' $(1)/obj/Vbbrx_tb__ver.d \
                     || { echo "tracking-check: $(1) was not built from $(2)"; exit 1; }

.PHONY: tracking-check tracking-check-1v4

# ----------------------------------------------------------------
# Builds
# ----------------------------------------------------------------

# The cell models are the crossing check's, so this file is included
# after tb/crossing_check.mk

# Release 1.5 RTL and bench, with the checker bound in
$(TRACKING_DIR)/1v5/obj/bench: $(ECO3_DESIGN) $(CROSSING_CELLS) tb/tracking_check.mk
	rm -rf $(TRACKING_DIR)/1v5 && mkdir -p $(TRACKING_DIR)/1v5
	$(TRACKING_VERILATOR) -I$(CURDIR)/$(ECO3_SRC) --Mdir $(TRACKING_DIR)/1v5/obj $(call tracking_sources,$(ECO3_DESIGN),$(ECO3_SRC)) \
	  > $(TRACKING_DIR)/1v5/build.log 2>&1 \
	  || { tail -20 $(TRACKING_DIR)/1v5/build.log; echo "tracking-check: build failed, see $(TRACKING_DIR)/1v5/build.log"; exit 1; }
	$(call tracking_read,$(TRACKING_DIR)/1v5,$(ECO3_SRC))

# Release 1.4 RTL under the same bench and checker
$(TRACKING_DIR)/1v4/obj/bench: $(ECO3_BASE_DESIGN) $(CROSSING_CELLS) tb/tracking_check.mk
	rm -rf $(TRACKING_DIR)/1v4 && mkdir -p $(TRACKING_DIR)/1v4
	$(TRACKING_VERILATOR) -I$(CURDIR)/$(ECO3_BASE_SRC) --Mdir $(TRACKING_DIR)/1v4/obj \
	  $(call tracking_sources,$(ECO3_BASE_DESIGN),$(ECO3_BASE_SRC)) \
	  > $(TRACKING_DIR)/1v4/build.log 2>&1 \
	  || { tail -20 $(TRACKING_DIR)/1v4/build.log; echo "tracking-check: build failed, see $(TRACKING_DIR)/1v4/build.log"; exit 1; }
	$(call tracking_read,$(TRACKING_DIR)/1v4,$(ECO3_BASE_SRC))

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

# The run passes when the bench's verdict is BENCH PASS and the checker
# gives its PASS line. A crash or a missing line is a failure.
tracking-check: $(TRACKING_DIR)/1v5/obj/bench
	@log=$(TRACKING_DIR)/1v5/runs.log; code=0; \
	timeout 600 $< +test=$(TRACKING_RUNS) +period_ns=7.518 > $$log 2>&1 || code=$$?; \
	grep -E '^(CHECK FAILED|TRACKING CHECK|BENCH)' $$log | head -30; \
	status=0; \
	if [ $$code -ne 0 ]; then echo "tracking-check: the simulation exited with $$code"; status=1; fi; \
	grep -qx 'BENCH PASS' $$log || { echo "tracking-check: no BENCH PASS"; status=1; }; \
	if grep -q '^TRACKING CHECK FAIL' $$log; then status=1; fi; \
	grep -q '^TRACKING CHECK PASS early sample ' $$log || { echo "tracking-check: the checker gave no PASS line"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "tracking-check: FAIL, see $$log"; exit 1; fi; \
	echo "tracking-check: PASS, $(TRACKING_RUNS) on the release 1.5 RTL with the checker bound in"

# On the 1.4 RTL the starts on the chip after the result must trip the checker
tracking-check-1v4: $(TRACKING_DIR)/1v4/obj/bench
	@log=$(TRACKING_DIR)/1v4/runs.log; code=0; \
	timeout 600 $< +test=$(TRACKING_RUNS) +period_ns=7.518 > $$log 2>&1 || code=$$?; \
	grep -E '^(TRACKING CHECK|BENCH)' $$log | head -30; \
	if [ $$code -ne 0 ] && [ $$code -ne 1 ]; then echo "tracking-check-1v4: the simulation crashed or timed out (exit $$code)"; exit 2; fi; \
	grep -qE '^(BENCH PASS|BENCH FAIL)' $$log || { echo "tracking-check-1v4: the bench gave no verdict"; exit 2; }; \
	grep -qE '^TRACKING CHECK (PASS|FAIL) early sample in [^:]*: ([0-9]|no )' $$log || { echo "tracking-check-1v4: the checker gave no verdict"; exit 2; }; \
	if ! grep -q '^TRACKING CHECK FAIL early sample .*: start at .* early 0x' $$log; then \
	  echo "tracking-check-1v4: the checker passed on the 1.4 RTL, so the runs do not show the stale early sample"; exit 1; fi; \
	echo "tracking-check-1v4: PASS, the checker fails on the 1.4 RTL as it must"

# CI runs both, so the checker is seen to fail on the 1.4 RTL at every landing
ci: tracking-check tracking-check-1v4
