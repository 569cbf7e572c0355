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

.PHONY: tracking-check tracking-check-stale

# ----------------------------------------------------------------
# Builds
# ----------------------------------------------------------------

# The cell models are the crossing check's, so this file is included
# after tb/crossing_check.mk

# Release 1.6 RTL and bench, with the checker bound in
$(TRACKING_DIR)/1v6/obj/bench: $(V16_DESIGN) $(CROSSING_CELLS) tb/tracking_check.mk
	rm -rf $(TRACKING_DIR)/1v6 && mkdir -p $(TRACKING_DIR)/1v6
	$(TRACKING_VERILATOR) -I$(CURDIR)/$(V16_SRC) --Mdir $(TRACKING_DIR)/1v6/obj $(call tracking_sources,$(V16_DESIGN),$(V16_SRC)) \
	  > $(TRACKING_DIR)/1v6/build.log 2>&1 \
	  || { tail -20 $(TRACKING_DIR)/1v6/build.log; echo "tracking-check: build failed, see $(TRACKING_DIR)/1v6/build.log"; exit 1; }
	$(call tracking_read,$(TRACKING_DIR)/1v6,$(V16_SRC))

# Release 1.6 without the 1.5 tracking start, under the same bench and checker
$(TRACKING_DIR)/stale/obj/bench: $(V16_START_DESIGN) $(CROSSING_CELLS) tb/tracking_check.mk
	rm -rf $(TRACKING_DIR)/stale && mkdir -p $(TRACKING_DIR)/stale
	$(TRACKING_VERILATOR) -I$(CURDIR)/$(V16_START_SRC) --Mdir $(TRACKING_DIR)/stale/obj \
	  $(call tracking_sources,$(V16_START_DESIGN),$(V16_START_SRC)) \
	  > $(TRACKING_DIR)/stale/build.log 2>&1 \
	  || { tail -20 $(TRACKING_DIR)/stale/build.log; echo "tracking-check: build failed, see $(TRACKING_DIR)/stale/build.log"; exit 1; }
	$(call tracking_read,$(TRACKING_DIR)/stale,$(V16_START_SRC))

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

# The run passes when the bench's verdict is BENCH PASS and the checker
# gives its PASS line. A crash or a missing line is a failure.
tracking-check: $(TRACKING_DIR)/1v6/obj/bench
	@log=$(TRACKING_DIR)/1v6/runs.log; code=0; \
	timeout 600 $< +test=$(TRACKING_RUNS) +period_ns=7.518 > $$log 2>&1 || code=$$?; \
	grep -E '^(CHECK FAILED|TRACKING CHECK|BENCH)' $$log | head -30; \
	status=0; \
	if [ $$code -ne 0 ]; then echo "tracking-check: the simulation exited with $$code"; status=1; fi; \
	grep -qx 'BENCH PASS' $$log || { echo "tracking-check: no BENCH PASS"; status=1; }; \
	if grep -q '^TRACKING CHECK FAIL' $$log; then status=1; fi; \
	grep -q '^TRACKING CHECK PASS early sample ' $$log || { echo "tracking-check: the checker gave no PASS line"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "tracking-check: FAIL, see $$log"; exit 1; fi; \
	echo "tracking-check: PASS, $(TRACKING_RUNS) on the release 1.6 RTL with the checker bound in"

# Without the 1.5 tracking start the starts on the chip after the result
# must trip the checker
tracking-check-stale: $(TRACKING_DIR)/stale/obj/bench
	@log=$(TRACKING_DIR)/stale/runs.log; code=0; \
	timeout 600 $< +test=$(TRACKING_RUNS) +period_ns=7.518 > $$log 2>&1 || code=$$?; \
	grep -E '^(TRACKING CHECK|BENCH)' $$log | head -30; \
	if [ $$code -ne 0 ] && [ $$code -ne 1 ]; then echo "tracking-check-stale: the simulation crashed or timed out (exit $$code)"; exit 2; fi; \
	grep -qE '^(BENCH PASS|BENCH FAIL)' $$log || { echo "tracking-check-stale: the bench gave no verdict"; exit 2; }; \
	grep -qE '^TRACKING CHECK (PASS|FAIL) early sample in [^:]*: ([0-9]|no )' $$log || { echo "tracking-check-stale: the checker gave no verdict"; exit 2; }; \
	if ! grep -q '^TRACKING CHECK FAIL early sample .*: start at .* early 0x' $$log; then \
	  echo "tracking-check-stale: the checker passed without the 1.5 start, so the runs do not show the stale early sample"; exit 1; fi; \
	echo "tracking-check-stale: PASS, the checker fails without the 1.5 start as it must"

# CI runs both, so the checker is seen to fail at every landing
ci: tracking-check tracking-check-stale
