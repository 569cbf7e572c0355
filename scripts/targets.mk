# ----------------------------------------------------------------
# targets.mk  -  targets measured by the project's own scripts
# ----------------------------------------------------------------

TARGET_BUILD       ?= build/targets
TARGET_THREADS     ?= 2
FINAL_ODB          ?= $(FLOW_DIR)/7_final.odb
FINAL_NETLIST      ?= $(FLOW_DIR)/7_final.v
FINAL_SPEF_SLOW    ?= $(FLOW_DIR)/7_final_slow.spef
FINAL_SPEF_TYPICAL ?= $(FLOW_DIR)/7_final_typ.spef

TARGET_OPENROAD = openroad -threads $(TARGET_THREADS) -no_init -no_splash -exit

# Starting utilisation is held by check-floorplan, which measures the cells and
# SRAMs over the core of the floorplan database against 52 +-1
TARGET_RULES = insertion-delay hold-buffer-area clock-gating four-state idle-power check-floorplan
SELFTEST_RULES = $(addprefix selftest-,insertion-delay hold-buffer-area clock-gating four-state idle-power clock-power)

.PHONY: targets targets-selftest $(TARGET_RULES) $(SELFTEST_RULES)

# Every script runs, and the first miss fails the target at the end
targets:
	@status=0; for rule in $(TARGET_RULES); do $(MAKE) --no-print-directory $$rule || status=1; done; exit $$status

targets-selftest:
	@status=0; for rule in $(SELFTEST_RULES); do $(MAKE) --no-print-directory $$rule || status=1; done; exit $$status

# ----------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------

# Runs a script into its log and prints its result line, which must be there
define measure
	@mkdir -p $(TARGET_BUILD)
	@status=0; $(2) > $(TARGET_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep "^$(1) " $(TARGET_BUILD)/$(1).log || { echo "$(1): no result line, see $(TARGET_BUILD)/$(1).log"; exit 1; }; \
	exit $$status
endef

insertion-delay:
	$(call measure,insertion_delay,TARGET_ODB=$(FINAL_ODB) TARGET_SPEF_SLOW=$(FINAL_SPEF_SLOW) \
	  $(TARGET_OPENROAD) scripts/insertion_delay.tcl)

hold-buffer-area:
	$(call measure,hold_buffer_area,TARGET_ODB=$(FINAL_ODB) $(TARGET_OPENROAD) scripts/hold_buffer_area.tcl)

clock-gating:
	$(call measure,clock_gating,TARGET_ODB=$(FINAL_ODB) $(TARGET_OPENROAD) scripts/clock_gating.tcl)

four-state:
	$(call measure,four_state,$(PYTHON) scripts/four_state.py --netlist $(FINAL_NETLIST) \
	  --work $(TARGET_BUILD)/four_state)

idle-power:
	$(call measure,idle_power,$(PYTHON) scripts/idle_power.py --netlist $(FINAL_NETLIST) \
	  --spef $(FINAL_SPEF_TYPICAL) --work $(TARGET_BUILD)/idle_power --threads $(TARGET_THREADS))

# Worst setup at the slow corner and hold at the fast corner through each
# interface's ports, for the run records; a report, with no limit of its own
.PHONY: port-slack
port-slack:
	@mkdir -p $(TARGET_BUILD)
	@for corner in slow fast; do \
	  PORT_CORNER=$$corner $(TARGET_OPENROAD) scripts/port_slack.tcl > $(TARGET_BUILD)/port_slack_$$corner.log 2>&1 \
	    || { echo "port-slack: failed at the $$corner corner, see $(TARGET_BUILD)/port_slack_$$corner.log"; exit 1; }; \
	  echo "$$corner corner:"; grep -E "^(interface|adc|ahb|mac|scan) " $(TARGET_BUILD)/port_slack_$$corner.log; \
	done

# ----------------------------------------------------------------
# Clock power report
# ----------------------------------------------------------------

# Release 1.1's clock network by clock, gate and register group on the
# workload's activity at the typical corner, a report with no limit of its
# own. With CLOCK_POWER_REFERENCE_ODB set, the database is a later layout and
# its gates take 1.1's activity by their registers' names. An empty
# CLOCK_POWER_SPEF estimates placement parasitics.
CLOCK_POWER_BUILD         ?= build/clock_power
CLOCK_POWER_ODB           ?= $(ECO1_FLOW)/7_final.odb
CLOCK_POWER_SPEF          ?= $(ECO1_FLOW)/7_final_typ.spef
CLOCK_POWER_ACTIVITY      ?= $(ECO1_SIGNOFF_OUT)/activity/activity.tcl
CLOCK_POWER_IDLE_VCD      ?= $(ECO1_DIR)/targets/idle_power/idle.vcd
CLOCK_POWER_SEARCH_VCD    ?= $(ECO1_DIR)/targets/idle_power/search.vcd
CLOCK_POWER_REFERENCE_ODB ?=

CLOCK_POWER_INPUTS = CLOCK_POWER_ODB=$(CLOCK_POWER_ODB) CLOCK_POWER_SPEF=$(CLOCK_POWER_SPEF) \
                     CLOCK_POWER_ACTIVITY=$(CLOCK_POWER_ACTIVITY) CLOCK_POWER_IDLE_VCD=$(CLOCK_POWER_IDLE_VCD) \
                     CLOCK_POWER_SEARCH_VCD=$(CLOCK_POWER_SEARCH_VCD) CLOCK_POWER_REFERENCE_ODB=$(CLOCK_POWER_REFERENCE_ODB) \
                     CLOCK_POWER_WORK=$(CLOCK_POWER_BUILD)

.PHONY: clock-power
clock-power:
	@mkdir -p $(CLOCK_POWER_BUILD)
	@status=0; $(CLOCK_POWER_INPUTS) $(TARGET_OPENROAD) scripts/clock_power.tcl > $(CLOCK_POWER_BUILD)/clock_power.log 2>&1 || status=$$?; \
	grep -E "^(group|trunk|clock|clock_power|matched) " $(CLOCK_POWER_BUILD)/clock_power.log \
	  || { echo "clock-power: no result line, see $(CLOCK_POWER_BUILD)/clock_power.log"; exit 1; }; \
	exit $$status

# ----------------------------------------------------------------
# Self-tests on bad inputs
# ----------------------------------------------------------------

# Each case's mutate.tcl makes a bad copy of the final database or netlist in
# the self-test folder. The script must then exit 1 with a FAIL line that
# carries a figure: a run that could not measure does not count.
SELFTEST_BUILD = $(TARGET_BUILD)/selftest

define expect_failure
	@mkdir -p $(SELFTEST_BUILD)
	@status=0; $(2) > $(SELFTEST_BUILD)/$(1).log 2>&1 || status=$$?; \
	line=$$(grep "^$(1) " $(SELFTEST_BUILD)/$(1).log || true); echo "$$line"; \
	if [ $$status -ne 1 ] || ! grep -q " FAIL " <<< "$$line" || grep -q "no figure" <<< "$$line"; then \
	  echo "FAIL selftest $(1): exit $$status on the bad input, see $(SELFTEST_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "PASS selftest $(1): the script failed on tests/cases/target_$(1)"
endef

define mutate
	@mkdir -p $(SELFTEST_BUILD)
	@$(2) $(TARGET_OPENROAD) tests/cases/target_$(1)/mutate.tcl > $(SELFTEST_BUILD)/$(1)_mutate.log 2>&1 \
	  || { echo "FAIL selftest $(1): mutate.tcl failed, see $(SELFTEST_BUILD)/$(1)_mutate.log"; exit 1; }
	@grep "^mutate:" $(SELFTEST_BUILD)/$(1)_mutate.log
endef

selftest-insertion-delay:
	$(call mutate,insertion_delay,TARGET_ODB=$(FINAL_ODB) TARGET_CASE_ODB=$(SELFTEST_BUILD)/insertion_delay.odb \
	  TARGET_CASE_SPEF=$(SELFTEST_BUILD)/insertion_delay.spef)
	$(call expect_failure,insertion_delay,TARGET_ODB=$(SELFTEST_BUILD)/insertion_delay.odb \
	  TARGET_SPEF_SLOW=$(SELFTEST_BUILD)/insertion_delay.spef $(TARGET_OPENROAD) scripts/insertion_delay.tcl)

selftest-hold-buffer-area:
	$(call mutate,hold_buffer_area,TARGET_ODB=$(FINAL_ODB) TARGET_CASE_ODB=$(SELFTEST_BUILD)/hold_buffer_area.odb)
	$(call expect_failure,hold_buffer_area,TARGET_ODB=$(SELFTEST_BUILD)/hold_buffer_area.odb \
	  $(TARGET_OPENROAD) scripts/hold_buffer_area.tcl)

selftest-clock-gating:
	$(call mutate,clock_gating,TARGET_ODB=$(FINAL_ODB) TARGET_CASE_ODB=$(SELFTEST_BUILD)/clock_gating.odb)
	$(call expect_failure,clock_gating,TARGET_ODB=$(SELFTEST_BUILD)/clock_gating.odb \
	  $(TARGET_OPENROAD) scripts/clock_gating.tcl)

selftest-four-state:
	$(call mutate,four_state,TARGET_NETLIST=$(FINAL_NETLIST) TARGET_CASE_NETLIST=$(SELFTEST_BUILD)/four_state.v)
	$(call expect_failure,four_state,$(PYTHON) scripts/four_state.py --netlist $(SELFTEST_BUILD)/four_state.v \
	  --work $(SELFTEST_BUILD)/four_state)

selftest-idle-power:
	$(call mutate,idle_power,TARGET_ODB=$(FINAL_ODB) TARGET_CASE_NETLIST=$(SELFTEST_BUILD)/idle_power.v \
	  TARGET_CASE_SPEF=$(SELFTEST_BUILD)/idle_power.spef)
	$(call expect_failure,idle_power,$(PYTHON) scripts/idle_power.py --netlist $(SELFTEST_BUILD)/idle_power.v \
	  --spef $(SELFTEST_BUILD)/idle_power.spef --work $(SELFTEST_BUILD)/idle_power --threads $(TARGET_THREADS))

# One trunk gate's lines taken out of the activity must stop the report
selftest-clock-power:
	$(call mutate,clock_power,CLOCK_POWER_ACTIVITY=$(CLOCK_POWER_ACTIVITY) \
	  TARGET_CASE_ACTIVITY=$(SELFTEST_BUILD)/clock_power_activity.tcl)
	$(call expect_failure,clock_power,CLOCK_POWER_ODB=$(CLOCK_POWER_ODB) CLOCK_POWER_SPEF=$(CLOCK_POWER_SPEF) \
	  CLOCK_POWER_ACTIVITY=$(SELFTEST_BUILD)/clock_power_activity.tcl $(TARGET_OPENROAD) scripts/clock_power.tcl)
	@grep -qxF "$$(cat tests/cases/target_clock_power/expected)" $(SELFTEST_BUILD)/clock_power.log \
	  || { echo "FAIL selftest clock_power: no '$$(cat tests/cases/target_clock_power/expected)'"; exit 1; }
