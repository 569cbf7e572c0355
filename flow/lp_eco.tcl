# ----------------------------------------------------------------
# lp_eco.tcl  -  post-route repair, slew before hold, release 1.3
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

load_stage_corners $build_dir/6_route.odb
read_built_sdc
check_stage constraints {sdc}

set_flow_parasitics
set_clock_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_route_adjustments

set start_time [clock seconds]
set block      [ord::get_db_block]
set eco_dir    $build_dir/eco
file mkdir $eco_dir

# ----------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------

# Written by extract.tcl from the routed database in a session of its own
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/6_route_$corner.spef
}

# ----------------------------------------------------------------
# SRAM pin margins
# ----------------------------------------------------------------

# Every SRAM input's slew and every SRAM output's load at both corners, as
# {pin check corner value limit}. The report is read line by line, and a pin
# that it leaves out or a line that does not parse stops the stage.
proc sram_pin_checks {} {
  set rows {}
  foreach macro [block_macros] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set check slew
      } elseif {[$iterm isOutputSignal]} {
        set check capacitance
      } else {
        continue
      }
      set pin_name [$macro getName]/[[$iterm getMTerm] getName]
      foreach corner {slow fast} {
        set text [sta::capture_report_check $check $corner [$net getName]]
        lappend rows [list $pin_name $check $corner {*}[sta::parse_pin_check $text $pin_name $check]]
      }
    }
  }
  return $rows
}

namespace eval sta {
  proc capture_report_check {check corner net_name} {
    tee -quiet -variable text \
      [list report_check_types -max_$check -scenes $corner -net [get_nets $net_name] -max_count 10000 -verbose -digits 4]
    return $text
  }

  proc parse_pin_check {text pin_name check} {
    set lines [split $text "\n"]
    set count [llength $lines]
    for {set i 0} {$i < $count} {incr i} {
      set line [string trim [lindex $lines $i]]
      if {![regexp {^Pin (\S+) [\^v] \(corner \S+\)$} $line -> name] || $name ne $pin_name} {
        continue
      }
      set limit_line [string trim [lindex $lines [expr {$i + 1}]]]
      set value_line [string trim [lindex $lines [expr {$i + 2}]]]
      if {![regexp "^max $check\\s+(\\S+)$" $limit_line -> limit] || ![regexp "^$check\\s+(\\S+)$" $value_line -> value]} {
        error "unparsed $check report for $pin_name: '$limit_line' '$value_line'"
      }
      return [list $value $limit]
    }
    error "no $check check reported for $pin_name"
  }
}

# A pin within 5% of its Liberty limit gets a driver beside it
set pin_margin 0.95

proc sram_pins_over {rows margin} {
  set over {}
  foreach row $rows {
    lassign $row pin check corner value limit
    if {$value > $margin * $limit} {
      lappend over $row
    }
  }
  return $over
}

proc append_report {file_name text} {
  puts $text
  set stream [open $file_name a]
  puts $stream $text
  close $stream
}

proc report_sram_pins {title rows} {
  set worst {}
  foreach check {slew capacitance} {
    set ratio 0.0
    set text "none"
    foreach row $rows {
      lassign $row pin row_check corner value limit
      if {$row_check eq $check && $value / $limit > $ratio} {
        set ratio [expr {$value / $limit}]
        set text [format "%s %s %.4f of %.4f (%.1f%%)" $pin $corner $value $limit [expr {100 * $ratio}]]
      }
    }
    lappend worst [format "%s, worst SRAM pin %-11s %s" $title $check $text]
  }
  return [join $worst "\n"]
}

# ----------------------------------------------------------------
# Before repair
# ----------------------------------------------------------------

set report $report_dir/6_eco.rpt
set before_pins [sram_pin_checks]
tee -file $report          {sta::report_line "routed database on extracted parasitics, before repair"}
tee -file $report -append  {report_group_slack}
tee -file $report -append  {report_worst_slack -max -digits 3}
tee -file $report -append  {report_worst_slack -min -digits 3}
tee -file $report -append  {report_tns -min -digits 3}
tee -file $report -append  {report_checks -path_delay min -scenes fast -group_path_count 8 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3}
tee -file $report -append  {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4}
append_report $report [report_sram_pins "before" $before_pins]

# Instances as routed, to find what the repair adds or changes
set routed_insts [dict create]
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# ----------------------------------------------------------------
# Drivers beside SRAM pins
# ----------------------------------------------------------------

# An input gets its own buffer just outside the macro edge that carries it,
# and takes the pin's antenna diode along. An output drives a buffer there,
# which then drives the long wire; that buffer's input gets a diode, since
# the kit's antenna deck counts the SRAM's driver only through a higher metal.
set input_driver   sg13g2_buf_2
set output_driver  sg13g2_buf_4
set diode_master   [[ord::get_db] findMaster $antenna_cell]
set pin_drivers    0
set moved_diodes   0

proc pin_side_location {iterm} {
  set macro   [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$macro yMin] < [$macro yMax] - [$pin_box yMax]} {
    set y [expr {[$macro yMin] - [dbu 6]}]
  } else {
    set y [expr {[$macro yMax] + [dbu 2]}]
  }
  return [list [microns $x] [microns $y]]
}

set pins_done {}
foreach row [sram_pins_over $before_pins $pin_margin] {
  lassign $row pin_name check
  if {$pin_name in $pins_done} {
    continue
  }
  lappend pins_done $pin_name
  regexp {^(.+)/([^/]+)$} $pin_name -> macro_name mterm_name
  set iterm    [[$block findInst $macro_name] findITerm $mterm_name]
  set location [pin_side_location $iterm]
  set name     sram_driver$pin_drivers
  incr pin_drivers
  if {$check eq "slew"} {
    set old_net [$iterm getNet]
    insert_buffer -buffer_cell $input_driver -load_pins [get_pins $pin_name] -location $location \
      -buffer_name $name -net_name ${name}_net
    set new_net [$iterm getNet]
    foreach load [$old_net getITerms] {
      if {[[$load getInst] getMaster] eq $diode_master} {
        $load disconnect
        $load connect $new_net
        incr moved_diodes
        break
      }
    }
  } else {
    insert_buffer -buffer_cell $output_driver -net [get_nets [[$iterm getNet] getName]] -location $location \
      -buffer_name $name -net_name ${name}_net
    set diode [odb::dbInst_create $block $diode_master sram_driver_diode$pin_drivers]
    $diode setLocation {*}[lmap v $location {dbu $v}]
    $diode setPlacementStatus PLACED
    foreach mterm [$diode_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        [$diode findITerm [$mterm getName]] connect [$iterm getNet]
      }
    }
  }
  puts "eco: $name ($check) at $pin_name"
}
puts "eco: $pin_drivers SRAM pin drivers, $moved_diodes diodes moved to their pins"

# ----------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------

# Routed nets keep their extraction; the few new nets carry pin loads only,
# which makes their hold fixes if anything larger. Slew, load and fanout are
# repaired first: on a net that hold repair has split, repair_design stops
# with RSZ-0074, since the net's global route no longer reaches its pins.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 10 -max_utilization 70

# ----------------------------------------------------------------
# Legal placement of the new cells
# ----------------------------------------------------------------

# Only new and resized cells move; the rest stay where they were routed
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_insts $name]} {
    lappend changed_insts $inst
  } elseif {[lindex [dict get $routed_insts $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------

# Every net on a new or changed cell loses its wires and is routed again
set touched_nets [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed_insts] new or changed cells, [dict size $touched_nets] nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt

set drc_report $report_dir/6_eco_drc.rpt
set route_options [list \
  -output_drc           $drc_report \
  -drc_report_iter_step 10 \
  -verbose              1]
detailed_route {*}$route_options

set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas $antenna_cell -iterations 1
  global_connect
  detailed_route {*}$route_options
}
puts "antenna rounds after the repair: $antenna_rounds"

# ----------------------------------------------------------------
# Database
# ----------------------------------------------------------------

# Written before the extraction below, which rewrites the router's patches
write_db $build_dir/6_eco.odb.tmp

# ----------------------------------------------------------------
# After repair
# ----------------------------------------------------------------

foreach {corner factor} {slow 1.12 fast 0.88} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $eco_dir/6_eco_$corner.spef
  read_spef -corner $corner $eco_dir/6_eco_$corner.spef
}
set after_pins [sram_pin_checks]

# Added cells by master and by kind, from their names
set added [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $routed_insts [$inst getName]]} {
    continue
  }
  regexp {^(?:.*[./])?([a-z_]+?)_?[0-9]*$} [$inst getName] -> kind
  dict incr added "$kind [[$inst getMaster] getName]"
}
set resized 0
dict for {name row} $routed_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $row 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

tee -file $report -append  {sta::report_line "after repair and incremental route, extracted again"}
tee -file $report -append  {report_design_area}
tee -file $report -append  {report_group_slack}
tee -file $report -append  {report_worst_slack -max -digits 3}
tee -file $report -append  {report_worst_slack -min -digits 3}
tee -file $report -append  {report_tns -min -digits 3}
tee -file $report -append  {report_checks -path_delay min -scenes fast -group_path_count 8 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3}
tee -file $report -append  {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4}
append_report $report [report_sram_pins "after" $after_pins]
append_report $report "cells added by kind and master:"
dict for {key count} $added {
  append_report $report [format "  %-40s %5d" $key $count]
}
append_report $report "cells resized: $resized"
tee -file $report -append  {report_clock_insertion core_clk slow}

set late_pins [sram_pins_over $after_pins $pin_margin]
foreach row $late_pins {
  puts "eco: SRAM pin still within 5% of its limit: $row"
}

puts [format "eco: %d s" [expr {[clock seconds] - $start_time}]]

# The router's own report of its last iteration holds no violation
proc check_eco_drc {} {
  if {![file exists $::drc_report]} {
    check_result FAIL eco_drc "$::drc_report is missing"
    return
  }
  set stream [open $::drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  if {$count > 0} {
    check_result FAIL eco_drc "$count router violations in $::drc_report"
  } else {
    check_result PASS eco_drc "no router violation in $::drc_report"
  }
}

check_stage eco {macros supply_pins endpoints clock_cells clock_fanout eco_drc antenna}
if {[llength $late_pins] > 0} {
  error "eco: [llength $late_pins] SRAM pin checks within 5% of their limit"
}
file rename -force $build_dir/6_eco.odb.tmp $build_dir/6_eco.odb
