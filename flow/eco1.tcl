# ----------------------------------------------------------------
# eco1.tcl  -  release 1.1 netlist patch on the 1.0 layout
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

set start_db    [flow_setting ECO_START_DB     $root_dir/build/flow/7_final.odb]
set start_chain [flow_setting ECO_START_CHAINS $root_dir/build/flow/reports/scan_chains.txt]
set plan_file   $build_dir/eco1_plan.tcl

load_stage_corners $start_db
read_built_sdc
check_stage constraints {sdc}

set_flow_parasitics
set_clock_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_route_adjustments

set start_time [clock seconds]
set block      [ord::get_db_block]
set db         [ord::get_db]
source $plan_file

# Extracted parasitics of the start database, as the final stage wrote them
set start_spef [flow_setting ECO_START_SPEF $root_dir/build/flow/7_final]
foreach corner {slow fast} {
  read_spef -corner $corner ${start_spef}_$corner.spef
}

# ----------------------------------------------------------------
# Names
# ----------------------------------------------------------------

# The database escapes bus brackets in hierarchical names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

# Nets of the patched netlist get their own name where it is free, else an
# eco1_ name, so that no net of the start database is reused by accident
set new_nets [dict create]
proc new_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  set db_net_name [db_name $name]
  if {[string match {_*_} $name] || [$::block findNet $db_net_name] ne "NULL"} {
    set db_net_name "eco1_net[dict size $::new_nets]"
  }
  set net [odb::dbNet_create $::block $db_net_name]
  $net setSigType SIGNAL
  dict set ::new_nets $name $net
  return $net
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# ----------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------

# A new register joins the leaf net of a register on its clock in the
# patched netlist, nearest in name first, where the leaf still has room
# under the fanout limit of 8
set clock_added [dict create]
proc clock_leaf {candidates} {
  foreach name $candidates {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set extra [expr {[dict exists $::clock_added [$net getName]] ? [dict get $::clock_added [$net getName]] : 0}]
    if {[fanout $net] + $extra < 8} {
      dict incr ::clock_added [$net getName]
      return $net
    }
  }
  error "eco1: no clock leaf with room among [llength $candidates] registers"
}

# A reset or enable pin of a new register joins the net of a register that
# shares it in the patched netlist, first where that net has room under the
# fanout limit of 8, else the first one
proc sibling_net {candidates pin} {
  foreach name $candidates {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    set extra [expr {[dict exists $::clock_added [$net getName]] ? [dict get $::clock_added [$net getName]] : 0}]
    if {[fanout $net] + $extra < 8} {
      dict incr ::clock_added [$net getName]
      return $net
    }
  }
  return [pin_net [lindex $candidates 0] $pin]
}

proc reference_net {reference} {
  set kind [lindex $reference 0]
  switch -- $kind {
    new      { return [new_net [lindex $reference 1]] }
    existing { return [pin_net [lindex $reference 1] [lindex $reference 2]] }
    sibling  { return [sibling_net [lindex $reference 1] [lindex $reference 2]] }
    clock    { return [clock_leaf [lindex $reference 1]] }
    port {
      set bterm [$::block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        error "eco1: no port [lindex $reference 1]"
      }
      return [$bterm getNet]
    }
    default  { error "eco1: reference $reference is not handled" }
  }
}

# ----------------------------------------------------------------
# Start state
# ----------------------------------------------------------------

# Every cell of the start database keeps its place; fill comes back in the
# final stage
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

global_route -start_incremental

# ----------------------------------------------------------------
# New registers and gates
# ----------------------------------------------------------------

# Registers take the scan twin of the synthesized master, as the floorplan
# stage gave every flip-flop
proc scan_master {master} {
  set scan [string map {sg13g2_df sg13g2_sdf} $master]
  if {![is_scan_master $scan] || [$::db findMaster $scan] eq "NULL"} {
    error "eco1: no scan twin for $master"
  }
  return [$::db findMaster $scan]
}

set created {}
foreach row $eco_registers {
  lassign $row name master pins
  set inst [odb::dbInst_create $block [scan_master $master] [db_name $name]]
  lappend created $inst
  foreach pin_row $pins {
    set pin [lindex $pin_row 0]
    [$inst findITerm $pin] connect [reference_net [lrange $pin_row 1 end]]
  }
  puts "eco1: register $name"
}

foreach row $eco_cells {
  lassign $row name master pins
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco1: no master $master"
  }
  if {[get_property [lindex [get_lib_cells */$master] 0] dont_use]} {
    error "eco1: $master is not on the approved list"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  lappend created $inst
  foreach pin_row $pins {
    set pin [lindex $pin_row 0]
    [$inst findITerm $pin] connect [reference_net [lrange $pin_row 1 end]]
  }
}

# ----------------------------------------------------------------
# Changed pins
# ----------------------------------------------------------------

# A changed clock-gate enable is found from a register the gate clocks,
# through the clock tree's buffers
proc clock_gate_of {register_name} {
  set net [pin_net $register_name CLK]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      return $driver
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  error "eco1: no clock gate above $register_name"
}

set rewired {}
foreach row $eco_rewires {
  lassign $row target pin reference
  if {[string match "gate-of *" $target]} {
    set inst [clock_gate_of [lindex $target 1]]
  } else {
    set inst [find_inst $target]
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net $reference]
  lappend rewired [list [$inst getName] [$old_net getName] $pin]
  puts "eco1: [$inst getName]/$pin from [$old_net getName] to [[$iterm getNet] getName]"
}

# ----------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------

# The logic that drove a changed pin is removed back from that pin for as
# long as it drives nothing else, with the antenna diodes on its nets. Cells
# that had no load in the start database, such as the clock tree's dummy
# loads, are never reached this way.
proc live_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending {}
foreach row $rewired {
  lappend pending [lindex $row 1]
}
while {[llength $pending] > 0} {
  set net_name [lindex $pending 0]
  set pending  [lrange $pending 1 end]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [live_load $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $antenna_cell} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [is_scan_master [$master getName]] || [$master getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "eco1: net $net_name removed"
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $removed] dead cells removed: $removed"

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

# The new registers join the core chain at the chain register nearest to
# them in the start database, in one run after it, so that every chain keeps
# its order otherwise
set chains {}
set stream [open $start_chain]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name
  lappend chains [list $chain $position $name]
}
close $stream

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Anchor: the status crossing's core request register, whose leaf clocks the new registers
set new_registers [lrange $created 0 [expr {[llength $eco_registers] - 1}]]
set anchor_name   [lindex [lindex $eco_rewires 0] 0]
set anchor        [find_inst $anchor_name]
lassign [centre $anchor] anchor_x anchor_y

set anchor_clock  [[[find_inst $anchor_name] findITerm CLK] getNet]
set best {}
foreach row $chains {
  lassign $row chain position name
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL" || [string match "*sync_stage1*" $name] || [string match "*reset_stage1*" $name]} {
    continue
  }
  if {$chain > 5} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $chain $position $name]
  }
}
lassign $best distance join_chain join_position join_name
set predecessor [find_inst $join_name]
set successor NULL
foreach row $chains {
  lassign $row chain position name
  if {$chain == $join_chain && $position == $join_position + 1} {
    set successor [find_inst $name]
  }
}

set scan_enable [[$predecessor findITerm SCE] getNet]
set scan_in     [[$predecessor findITerm Q] getNet]
foreach inst $new_registers {
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $scan_in
  set scan_in [[$inst findITerm Q] getNet]
}
if {$successor ne "NULL"} {
  set data_in [$successor findITerm SCD]
  $data_in disconnect
  $data_in connect $scan_in
} else {
  error "eco1: chain $join_chain ends at $join_name; a new chain end is not handled"
}
puts "eco1: [llength $new_registers] registers join chain $join_chain after $join_name"

set chain_file $report_dir/scan_chains.txt
set stream [open $chain_file w]
puts $stream "# chain position instance"
foreach row $chains {
  lassign $row chain position name
  if {$chain == $join_chain && $position > $join_position} {
    incr position [llength $new_registers]
  }
  puts $stream "$chain $position $name"
  if {$chain == $join_chain && $position == $join_position} {
    foreach inst $new_registers {
      incr position
      puts $stream "$chain $position [string map {\\ {}} [$inst getName]]"
    }
  }
}
close $stream

# ----------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------

# New cells start at the request register and are legalised into free
# sites beside it; every cell of the start database is locked meanwhile
foreach inst $created {
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
}

proc legalise_new_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] eq [lindex [dict get $::start_insts [$inst getName]] 0]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalise_new_cells

# ----------------------------------------------------------------
# Hold and electrical repair
# ----------------------------------------------------------------

# As in the 1.0 repair stage, on extracted parasitics, with the nets that
# the patch made estimated from their global routes. repair_design runs only
# on a violation: on this database it stopped with RSZ-0074 on an SRAM-side
# net beside bank 0 whose kept routes it could not rebuild.
set report $report_dir/eco1.rpt
tee -file $report          {sta::report_line "patched and placed, on the start database's parasitics, before repair"}
tee -file $report -append  {report_worst_slack -max -digits 3}
tee -file $report -append  {report_worst_slack -min -digits 3}
tee -file $report -append  {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4}

repair_timing -hold -hold_margin 0.04 -max_buffer_percent 10 -max_utilization 70
legalise_new_cells
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string match "*VIOLATED*" $electrical]} {
  repair_design -slew_margin 5 -cap_margin 5
  legalise_new_cells
}
global_connect
check_placement -verbose

set moved 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    if {[lsearch -exact $created $inst] < 0} {
      lappend created $inst
    }
    continue
  }
  lassign [dict get $start_insts $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
  if {$location ne [$inst getLocation]} {
    incr moved
    puts "eco1: start cell moved: $name"
  }
}
if {$moved > 0} {
  error "eco1: $moved cells of the start database moved"
}

# ----------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------

# Every net on a new or resized cell or a changed pin loses its wires and is
# routed again
set touched_nets [dict create]
foreach inst [concat $created $resized $predecessor $successor] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach row $rewired {
  lassign $row inst_name old_net_name
  set old_net [$block findNet $old_net_name]
  if {$old_net ne "NULL"} {
    dict set touched_nets $old_net_name $old_net
  }
  foreach iterm [[$block findInst $inst_name] getITerms] {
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
puts "eco1: [llength $created] cells added, [llength $removed] removed, [dict size $touched_nets] nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt

set drc_report $report_dir/eco1_drc.rpt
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
puts "antenna rounds after the patch: $antenna_rounds"

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

tee -file $report -append  {sta::report_line "after repair and the incremental route, on the start database's parasitics"}
tee -file $report -append  {report_worst_slack -max -digits 3}
tee -file $report -append  {report_worst_slack -min -digits 3}
tee -file $report -append  {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4}

# Added cells by kind, from the plan and the repair's names
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[is_scan_master $master]} {
    return "register"
  } elseif {[string match "eco1_cell*" $name]} {
    return "patch gate"
  } elseif {[string match "hold*" $name]} {
    return "hold buffer"
  } elseif {$master eq $::antenna_cell} {
    return "antenna diode"
  }
  return "repair buffer"
}

# Nets routed again by kind: clock leaves, reset and scan nets of the new
# registers, nets that the patch made, and the rest of the logic
proc net_kind {net} {
  if {[$net getSigType] eq "CLOCK" || [string match "clknet*" [$net getName]]} {
    return "clock leaf"
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact $::created [$iterm getInst]] >= 0 && $pin in {RESET_B SCE SCD}} {
      return "reset or scan"
    }
  }
  if {[dict exists $::created_nets [$net getName]]} {
    return "made by the patch"
  }
  return "logic"
}
set created_nets [dict create]
dict for {name net} $new_nets {
  dict set created_nets [$net getName] 1
}

set stream [open $report a]
puts $stream "start database    $start_db"
puts $stream "cells added       [llength $created]"
set kinds [dict create]
foreach inst $created {
  dict lappend kinds [cell_kind $inst] $inst
}
dict for {kind insts} $kinds {
  puts $stream [format "  %-16s %3d" $kind [llength $insts]]
  foreach inst $insts {
    puts $stream [format "    %-46s %-18s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
}
puts $stream "cells resized     [llength $resized]"
puts $stream "cells removed     [llength $removed]"
foreach name $removed {
  puts $stream "  $name"
}
puts $stream "pins rewired      [llength $rewired]"
foreach row $rewired {
  puts $stream "  [lindex $row 0]/[lindex $row 2] (was [lindex $row 1])"
}
puts $stream "scan chain        $join_chain, after $join_name"
puts $stream "nets routed again [dict size $touched_nets]"
set kinds [dict create]
dict for {name net} $touched_nets {
  dict lappend kinds [net_kind $net] $name
}
dict for {kind names} $kinds {
  puts $stream [format "  %-18s %3d  %s" $kind [llength $names] [join $names " "]]
}
close $stream
puts [format "eco1: %d s" [expr {[clock seconds] - $start_time}]]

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

check_stage eco1 {macros supply_pins endpoints clock_cells clock_fanout eco_drc antenna}
write_db $build_dir/6_eco.odb
