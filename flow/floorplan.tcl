# ----------------------------------------------------------------
# floorplan.tcl  -  outline, scan flops, macros and pins
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

read_libraries
read_verilog $netlist_file
link_design $top_module
apply_dont_use

# Synthesis leaves about a buffer a gate; repair buffers afresh from placement
remove_buffers

source $flow_dir/scan_replace.tcl

# One tie cell a load, so the area below counts them
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# ----------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------

# The die and core are the frozen numbers of the specification (section 7.1),
# not recomputed from the cell area; the starting utilisation is reported, and
# the floorplan check holds it at 52% +/- 1
set cell_area   [cell_area_um2]
set macro_area  [macro_area_um2]

lassign $frozen_die  die_x0 die_y0 die_x1 die_y1
lassign $frozen_core core_x0 core_y0 core_x1 core_y1
set die_width   [expr {$die_x1 - $die_x0}]
set die_height  [expr {$die_y1 - $die_y0}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -site $site_name -die_area $frozen_die -core_area $frozen_core

set start_util [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, aspect %.3f, utilisation %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] [expr {100 * $start_util}]]

make_flow_tracks
set_flow_routing_layers

# ----------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# ----------------------------------------------------------------
# Database and report
# ----------------------------------------------------------------

set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "scan netlist cell area   %12.1f um2" $cell_area]
puts $report [format "SRAM area                %12.1f um2" $macro_area]
puts $report [format "core                     %8.2f x %.2f um" $core_width $core_height]
puts $report [format "die                      %8.2f x %.2f um" $die_width $die_height]
puts $report [format "aspect                   %12.3f" [expr {$core_width / $core_height}]]
puts $report [format "starting utilisation     %12.2f %%" [expr {100 * $start_util}]]
foreach inst [block_macros] {
  set box [$inst getBBox]
  puts $report [format "%-44s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

check_stage floorplan {macros}

write_db $build_dir/2_floorplan.odb.tmp
file rename -force $build_dir/2_floorplan.odb.tmp $build_dir/2_floorplan.odb
