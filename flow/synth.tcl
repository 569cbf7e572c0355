# ------------------------------------------------------------------
# synth.tcl  -  Yosys synthesis of bbrx for ORFS
# ------------------------------------------------------------------

yosys -import

set top     $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)

# Map against the slow corner, where every clock signs off
set liberty_args {}
foreach library $::env(SLOW_LIB_FILES) {
  lappend liberty_args -liberty $library
}

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------

# ORFS's first step reads the sources with read_slang and the cells as black boxes
read_rtlil $results/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# ------------------------------------------------------------------
# Coarse synthesis
# ------------------------------------------------------------------

set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

synth -flatten -top $top -run :fine -extra-map $adder_map

# Register arrays stay small; the windows and packets live in the SRAM macros
json -o $results/mem.json
exec $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits 4096 $results/mem.json

synth -top $top -run fine: -extra-map $adder_map

chformal -remove
delete t:\$print

# The approved list has no latch, so none may be inferred
select -assert-none t:\$_DLATCH_* t:\$_DLATCHSR_* t:\$_SR_* t:\$dlatch* t:\$sr

# ------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------

# SCE is tied low here; the scan stage connects it to scan_en
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_REGS)

# ------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------

splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# ------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------

dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $objects/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$liberty_args {*}$dont_use_args \
  -constr $objects/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args

# Every cell is mapped, and nothing is driven twice
check -assert -mapped

# The only black boxes are the six SRAM macros
foreach {macro count} {RM_IHPSG13_1P_256x32_c2_bm_bist 4 RM_IHPSG13_2P_256x32_c2_bm_bist 2} {
  select -assert-count $count t:$macro
}

foreach box [tee -q -s result.string select -list-mod =A:blackbox] {
  if {![rtlil::has_attr -mod $box liberty_cell]} {
    error "black box $box has no Liberty view"
  }
}

# Without source attributes, the netlist is the same from any checkout
write_verilog -noattr -nohex -nodec $results/1_2_yosys.v
