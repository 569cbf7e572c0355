# ----------------------------------------------------------------
# route.tcl  -  detailed route and antenna closure
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

load_stage_corners $build_dir/6_grt.odb
set ::clock_tree_built 1
check_stage constraints {sdc}

set_flow_parasitics
set_clock_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set start_time [clock seconds]

# ----------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------

# The guides of the global route stage are kept in its database
if {![grt::have_routes]} {
  error "$build_dir/6_grt.odb holds no global route"
}

set drc_report $report_dir/6_route_drc.rpt
set route_options [list \
  -output_drc           $drc_report \
  -drc_report_iter_step 10 \
  -verbose              1]

detailed_route {*}$route_options

# ----------------------------------------------------------------
# Antenna closure
# ----------------------------------------------------------------

# Each round adds diodes where the routed wires still break a ratio and routes again
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas $antenna_cell -iterations 1
  global_connect
  detailed_route {*}$route_options
}
puts "antenna rounds after detailed route: $antenna_rounds"

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

set report $report_dir/6_route.rpt
tee -file $report          {report_design_area}
tee -file $report -append  {check_antennas -report_file $report_dir/6_route_antennas.rpt}

puts [format "route: %d s" [expr {[clock seconds] - $start_time}]]

write_db $build_dir/6_route.odb.tmp
check_stage route {macros supply_pins endpoints clock_cells clock_fanout route_drc antenna}
file rename -force $build_dir/6_route.odb.tmp $build_dir/6_route.odb
