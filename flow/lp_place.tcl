# ----------------------------------------------------------------
# lp_place.tcl  -  placement with spare cells, release 1.3
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

load_stage $build_dir/3_pdn.odb
check_stage constraints {sdc}

# Shift toggles scan_en, so the flow leaves it free: repair then buffers its
# fanout to every clock gate, which case analysis would hide
unset_case_analysis [get_ports scan_en]

set_flow_parasitics
apply_dont_use
set_flow_routing_layers

set start_time [clock seconds]

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Spare cells before the chains, so that spare flops are stitched too
source $flow_dir/lp_spares.tcl

# Chains by location, before repair buffers their nets
source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------
# Electrical repair and legalisation
# ----------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------
# Timing repair at the slow corner
# ----------------------------------------------------------------

# Setup reads about 0.6 ns worse at global route than here, so repair aims 0.3 ns past zero
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_utilization 70

detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# ----------------------------------------------------------------
# Supply connections of the new cells
# ----------------------------------------------------------------

global_connect

# Reports and checks take the functional SDC as written again
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

estimate_parasitics -placement
set report $report_dir/4_place.rpt
tee -file $report          {report_design_area}
tee -file $report -append  {report_cell_usage}
tee -file $report -append  {report_group_slack}
tee -file $report -append  {report_worst_slack -max -digits 3}
tee -file $report -append  {report_tns -max -digits 3}
tee -file $report -append  {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -file $report -append  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append  {check_placement -verbose}

puts [format "place: %d s" [expr {[clock seconds] - $start_time}]]

# A database that fails its checks stays behind as the .tmp file
write_db $build_dir/4_place.odb.tmp
check_stage place {macros supply_pins grid endpoints}
file rename -force $build_dir/4_place.odb.tmp $build_dir/4_place.odb
