# ----------------------------------------------------------------
# global_route.tcl  -  antenna diodes, global route and repair
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

load_stage_corners $build_dir/5_cts.odb
set ::clock_tree_built 1
check_stage constraints {sdc}
unset_case_analysis [get_ports scan_en]

set_flow_parasitics
set_clock_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_route_adjustments

set start_time [clock seconds]
set block      [ord::get_db_block]

# ----------------------------------------------------------------
# Diodes at the SRAM pins
# ----------------------------------------------------------------

# The kit's antenna deck counts an SRAM pin's driver only where a higher metal
# joins it, so each SRAM input gets a diode beside its pin and each gate that
# an SRAM output drives gets one beside the gate
set diode_master [[ord::get_db] findMaster $antenna_cell]
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}

set diodes 0
proc add_diode {net x y} {
  global block diode_master diode_pin diodes
  set inst [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
  incr diodes
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $diode_pin] connect $net
}

foreach macro [block_macros] {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Just outside the macro edge that carries the pin
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax] ? [$box yMin] - [dbu 4] : [$box yMax] + [dbu 1]}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net {*}[[$load getInst] getLocation]
        }
      }
    }
  }
}
puts "sram diodes: $diodes"

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------

pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
set report $report_dir/6_grt.rpt
tee -file $report          {sta::report_line "after global route, before repair"}
tee -file $report -append  {report_group_slack}
tee -file $report -append  {report_worst_slack -min -digits 3}

# ----------------------------------------------------------------
# Timing repair on global route parasitics
# ----------------------------------------------------------------

# Slew and capacitance first, then setup and hold. The margins cover what
# extraction adds to global route's estimate on SRAM pins and long nets.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10 -max_utilization 70

# A drive-1 hold buffer far from an SRAM pin can break the pin's slew limit.
# The buffers that mend it can undo some hold fixes, so hold is repaired again.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10 -max_utilization 70
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# An incremental route after repair runs no congestion iterations of its own,
# and on the frozen netlist it ended with congestion around the repair buffers
# (GRT-0116), so the repaired design is routed afresh
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_grt_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing

# ----------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------

repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing

tee -file $report -append  {sta::report_line "after repair"}
tee -file $report -append  {report_design_area}
tee -file $report -append  {report_group_slack}
tee -file $report -append  {report_worst_slack -max -digits 3}
tee -file $report -append  {report_worst_slack -min -digits 3}
tee -file $report -append  {report_tns -max -digits 3}
tee -file $report -append  {report_tns -min -digits 3}
tee -file $report -append  {report_clock_insertion core_clk slow}
tee -file $report -append  {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -file $report -append  {report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -file $report -append  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append  {check_antennas}

puts [format "global route: %d s" [expr {[clock seconds] - $start_time}]]

write_db $build_dir/6_grt.odb.tmp
check_stage global_route {macros supply_pins grid endpoints clock_cells clock_fanout}
file rename -force $build_dir/6_grt.odb.tmp $build_dir/6_grt.odb
