# ------------------------------------------------------------------
# config.mk  -  ORFS design configuration of bbrx
# ------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = bbrx
export DESIGN_NICKNAME = bbrx
export PLATFORM        = ihp-sg13g2

# Runs repeat exactly only at a fixed thread count
export NUM_CORES = 4

# ------------------------------------------------------------------
# Work area
# ------------------------------------------------------------------

export WORK_HOME    = $(PROJECT_ROOT)/build/flow/orfs
export FLOW_VARIANT = base

# ------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)
ifeq ($(strip $(RTL_FILES)),)
  $(error no RTL files read from $(PROJECT_ROOT)/design.json)
endif

export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/bbrx_func.sdc

# ------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# ------------------------------------------------------------------
# Approved cells
# ------------------------------------------------------------------

# The platform adds its own few to this list
DONT_USE_LIST = $(PROJECT_ROOT)/build/cells/dont_use.txt
ifeq ($(wildcard $(DONT_USE_LIST)),)
  $(error $(DONT_USE_LIST) is missing: run 'make cells' first)
endif
export DONT_USE_CELLS = $(shell sed '/^\#/d' $(DONT_USE_LIST))

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Full logs, so that slang's diagnostics and Yosys's warnings are kept
export YOSYS_FLAGS =

export SYNTH_SCRIPT           = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 7518

# ABC's area script maps within the -D target; on this kit it met the clock where the speed script missed
export ABC_AREA = 1

# ABC leaves about one buffer a gate; the floorplan strips them and repair buffers afresh
export REMOVE_ABC_BUFFERS = 1

# Register enables become gates of this cell; the scan stage joins each SCE to scan_en
export CLOCK_GATE_CELL     = sg13g2_slgcp_1
export CLOCK_GATE_MIN_REGS = 8
