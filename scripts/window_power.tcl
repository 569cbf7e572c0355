# ----------------------------------------------------------------
# window_power.tcl  -  typical-corner power of one activity window
# ----------------------------------------------------------------

set kit_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root_dir   [file dirname [file dirname [file normalize [info script]]]]

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

read_verilog $::env(POWER_NETLIST)
link_design bbrx

set ::clock_tree_built 1
read_sdc $root_dir/constraints/bbrx_func.sdc
read_spef $::env(POWER_SPEF)

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
