# ----------------------------------------------------------------
# check_shift.tcl  -  shift constraints against the stitched design
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/checks.tcl

# Every query of the shift SDC must match, and every endpoint of the chains be timed
set sdc_file [flow_setting SHIFT_SDC $root_dir/constraints/bbrx_shift.sdc]

load_stage $build_dir/4_place.odb
check_stage shift {sdc endpoints}

# ----------------------------------------------------------------
# Placed timing in shift
# ----------------------------------------------------------------

set_flow_parasitics
estimate_parasitics -placement
report_group_slack
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set chain_ends [concat [get_pins -hierarchical */SCD] [get_ports scan_out*]]
report_checks -path_delay max -to $chain_ends -group_path_count 1 -format end
report_checks -path_delay min -to $chain_ends -group_path_count 1 -format end
