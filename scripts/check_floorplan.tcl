# ----------------------------------------------------------------
# check_floorplan.tcl  -  placed design against floorplan and scan targets
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set placed_db    [flow_setting CHECK_PLACED_DB    $build_dir/4_place.odb]
set floorplan_db [flow_setting CHECK_FLOORPLAN_DB $build_dir/2_floorplan.odb]

# Share of spare cells that the level must carry, in percent; empty where none are expected
set spares_min_pct [flow_setting CHECK_SPARES_MIN_PCT ""]

# A test case may override flow settings here
set settings_file [flow_setting CHECK_SETTINGS ""]
if {$settings_file ne ""} {
  source $settings_file
}

set failures {}

proc result {status item text} {
  puts [format "%-4s %-24s %s" $status $item $text]
  if {$status eq "FAIL"} {
    lappend ::failures $item
  }
}

proc expect {condition item text} {
  set held [uplevel 1 [list expr $condition]]
  result [expr {$held ? "PASS" : "FAIL"}] $item $text
}

foreach file [list $placed_db $floorplan_db] {
  if {![file exists $file]} {
    result FAIL database "$file is missing"
    puts "check_floorplan: FAILED (database)"
    exit 1
  }
}

# ----------------------------------------------------------------
# Expected edges, from the interface table of the plan
# ----------------------------------------------------------------

set interface_edges {
  {^adc_}                    west
  {^(ahb_|fab_clk$|fab_rst_n$|irq$)} north
  {^(mac_|core_clk$|core_rst_n$)}    east
  {^scan_(en|mode|in|out)}   south
}

proc expected_edge {name} {
  foreach {pattern edge} $::interface_edges {
    if {[regexp $pattern $name]} {
      return $edge
    }
  }
  return ""
}

# ----------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------

expect {$max_routing_layer eq "Metal5"} routing_layers "signal top layer in the flow settings is $max_routing_layer (Metal5)"
expect {$min_routing_layer eq "Metal2"} routing_layers "signal bottom layer in the flow settings is $min_routing_layer (Metal2)"
expect {abs($start_utilisation - 0.52) < 1e-6} utilisation "starting utilisation setting is $start_utilisation (0.52)"
expect {$macro_halo >= 20.0} keepouts "halo setting is $macro_halo um (at least 20)"
expect {[lsort $pin_layers] eq {Metal2 Metal3}} pin_sides "pin layers in the flow settings are $pin_layers"

# ----------------------------------------------------------------
# Starting utilisation, from the floorplan database
# ----------------------------------------------------------------

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set fp_block  [[$floorplan getChip] getBlock]
set fp_dbu    [$fp_block getDbUnitsPerMicron]
set fp_cells  0.0
set fp_macros 0.0
foreach inst [$fp_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $fp_dbu / $fp_dbu}]
  if {[$master isBlock]} {
    set fp_macros [expr {$fp_macros + $area}]
  } else {
    set fp_cells [expr {$fp_cells + $area}]
  }
}
set fp_core  [$fp_block getCoreArea]
set core_w   [expr {double([$fp_core dx]) / $fp_dbu}]
set core_h   [expr {double([$fp_core dy]) / $fp_dbu}]
set fp_util  [expr {100.0 * ($fp_cells + $fp_macros) / ($core_w * $core_h)}]
expect {abs($fp_util - 100.0 * $start_utilisation) <= 1.0} utilisation \
  [format "starting utilisation %.2f%% (cells %.0f + SRAMs %.0f um2 over %.2f x %.2f um; 52 +-1)" \
    $fp_util $fp_cells $fp_macros $core_w $core_h]
expect {$core_w >= $core_min_width} utilisation [format "core width %.2f um (at least %.0f)" $core_w $core_min_width]
expect {abs($core_w / $core_h - $core_aspect) <= 0.1} utilisation \
  [format "core aspect %.3f (about %.1f)" [expr {$core_w / $core_h}] $core_aspect]

# ----------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------

read_libraries
read_db $placed_db
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# The outline frozen in the specification (section 7.1), in the floorplan and the placed database
proc rect_um {rect dbu} {
  return [lmap v [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {format %.2f [expr {double($v) / $dbu}]}]
}
proc same_outline {got want} {
  foreach g $got w $want {
    if {abs($g - $w) > 0.001} { return 0 }
  }
  return 1
}
set dbu [$block getDbUnitsPerMicron]
foreach {what db_die db_core db_units} [list floorplan [$fp_block getDieArea] [$fp_block getCoreArea] $fp_dbu \
                                              placed $die $core $dbu] {
  set got_die  [rect_um $db_die $db_units]
  set got_core [rect_um $db_core $db_units]
  expect {[same_outline $got_die $frozen_die]} outline "$what die {$got_die} um (frozen {$frozen_die})"
  expect {[same_outline $got_core $frozen_core]} outline "$what core {$got_core} um (frozen {$frozen_core})"
}

if {[catch {set roles [find_macro_roles]} message]} {
  result FAIL macros $message
  set roles {}
}
expect {[llength [block_macros]] == 6} macros "[llength [block_macros]] SRAMs placed (6)"

# ----------------------------------------------------------------
# Macros: orientation, pin edge, grid, position
# ----------------------------------------------------------------

# Edge of the macro that its signal pins lie on, in the placed orientation
proc pin_edge_of {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      set pin [lindex $geometry 1]
      lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
      lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
  }
  if {[llength $ys] == 0} {
    return none
  }
  set distances [dict create \
    south [expr {max(0, [tcl::mathfunc::max {*}$ys] - [$box yMin])}] \
    north [expr {max(0, [$box yMax] - [tcl::mathfunc::min {*}$ys])}] \
    west  [expr {max(0, [tcl::mathfunc::max {*}$xs] - [$box xMin])}] \
    east  [expr {max(0, [$box xMax] - [tcl::mathfunc::min {*}$xs])}]]
  set best none
  set least 1e18
  dict for {edge distance} $distances {
    if {$distance < $least} {
      set least $distance
      set best $edge
    }
  }
  return $best
}

set macro_rules {
  packet_buffer0 R0 south
  packet_buffer1 R0 south
  bank0_low      MX north
  bank0_high     MX north
  bank1_low      R0 south
  bank1_high     R0 south
}
foreach {role orient edge} $macro_rules {
  if {![dict exists $roles $role]} {
    continue
  }
  set inst [dict get $roles $role]
  set name [$inst getName]
  expect {[$inst getOrient] eq $orient} macro_orientation "$role $name is [$inst getOrient] ($orient)"
  set pins [pin_edge_of $inst]
  expect {$pins eq $edge} macro_pin_edge "$role $name has its pins on the $pins edge ($edge)"
}

set grid [dbu 0.005]
foreach inst [block_macros] {
  set box [$inst getBBox]
  set name [$inst getName]
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} macros "$name is [$inst getPlacementStatus]"
  expect {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} macros "$name origin on the 5 nm grid"
  expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    macros "$name inside the core"
}

if {[dict size $roles] == 6} {
  set b0 [[dict get $roles bank0_low] getBBox]
  set b0h [[dict get $roles bank0_high] getBBox]
  set b1 [[dict get $roles bank1_low] getBBox]
  set b1h [[dict get $roles bank1_high] getBBox]
  set p0 [[dict get $roles packet_buffer0] getBBox]
  set p1 [[dict get $roles packet_buffer1] getBBox]
  expect {[$b0 yMax] <= [$b1 yMin] && [$b0h yMax] <= [$b1h yMin]} macro_position "bank 0 lies below bank 1"
  expect {[$b0 xMax] <= [$b0h xMin] && [$b1 xMax] <= [$b1h xMin]} macro_position "phases 0-3 SRAM west of phases 4-7 SRAM in each bank"
  expect {[$b0 xMin] == [$b1 xMin] && [$b0h xMin] == [$b1h xMin]} macro_position "banks stacked column for column"
  expect {[$p0 yMax] == [$core yMax] && [$p1 yMax] == [$core yMax]} macro_position "packet buffers flush with the north core edge"
  expect {[$p0 xMax] <= [$p1 xMin]} macro_position "packet buffer 0 west of packet buffer 1"
  expect {[$b0 yMin] == [$core yMin]} macro_position "bank 0 flush with the south core edge"
}

# ----------------------------------------------------------------
# Keep-outs: halos, rows, cells, soft blockages
# ----------------------------------------------------------------

set halo_dbu [dbu 20.0]
foreach inst [block_macros] {
  set name [$inst getName]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result FAIL keepouts "$name has no halo"
    continue
  }
  expect {[$halo xMin] >= $halo_dbu && [$halo yMin] >= $halo_dbu && [$halo xMax] >= $halo_dbu && [$halo yMax] >= $halo_dbu} \
    keepouts [format "%s halo %.1f %.1f %.1f %.1f um" $name [microns [$halo xMin]] [microns [$halo yMin]] [microns [$halo xMax]] [microns [$halo yMax]]]
}

# Cells and rows inside a macro's 20 um keep-out
set keepout_boxes {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  lappend keepout_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                              [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] [$inst getName]]
}
proc overlaps {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}]
}
set rows_in 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepout_boxes {
    if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr rows_in
    }
  }
}
expect {$rows_in == 0} keepouts "$rows_in rows inside a macro keep-out"
set cells_in 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepout_boxes {
    if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr cells_in
      if {$cells_in <= 5} {
        puts "     [$inst getName] lies in the keep-out of [lindex $keepout 4]"
      }
    }
  }
}
expect {$cells_in == 0} keepouts "$cells_in cells inside a macro keep-out"

# Every narrow gap beside a macro, and the AHB channel, lies under a soft blockage
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
expect {[llength $soft] > 0} keepouts "[llength $soft] soft placement blockages"

proc covered {x y} {
  foreach box $::soft {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

set channel_limit [dbu [expr {4 * $macro_halo}]]
set gaps {}
foreach a [block_macros] {
  set ab [$a getBBox]
  foreach b [block_macros] {
    set bb [$b getBBox]
    if {[$bb xMin] >= [$ab xMax] && [$bb xMin] - [$ab xMax] < $channel_limit && [$ab yMax] > [$bb yMin] && [$bb yMax] > [$ab yMin]} {
      lappend gaps [list [$a getName] [$b getName] [expr {([$ab xMax] + [$bb xMin]) / 2}] \
        [expr {(max([$ab yMin], [$bb yMin]) + min([$ab yMax], [$bb yMax])) / 2}]]
    }
    if {[$bb yMin] >= [$ab yMax] && [$bb yMin] - [$ab yMax] < $channel_limit && [$ab xMax] > [$bb xMin] && [$bb xMax] > [$ab xMin]} {
      lappend gaps [list [$a getName] [$b getName] \
        [expr {(max([$ab xMin], [$bb xMin]) + min([$ab xMax], [$bb xMax])) / 2}] [expr {([$ab yMax] + [$bb yMin]) / 2}]]
    }
  }
}
if {[dict size $roles] == 6} {
  lappend gaps [list "packet buffer 0" "packet buffer 1 (AHB channel)" [expr {([$p0 xMax] + [$p1 xMin]) / 2}] [expr {([$p0 yMin] + [$p0 yMax]) / 2}]]
}
foreach gap $gaps {
  lassign $gap a b x y
  expect {[covered $x $y]} keepouts "channel between $a and $b under a soft blockage"
}

# ----------------------------------------------------------------
# Pins: edge and layer
# ----------------------------------------------------------------

set wrong_edge 0
set wrong_layer 0
set unplaced 0
set outside_channel 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    puts "     $name is not placed"
    continue
  }
  set expected [expected_edge $name]
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {$expected eq "" || $edges ne [list $expected]} {
        incr wrong_edge
        puts "     $name lies on the edge '$edges', expected '$expected'"
      }
      if {$layer ni {Metal2 Metal3}} {
        incr wrong_layer
        puts "     $name is on $layer"
      }
      if {$expected eq "north" && [dict size $roles] == 6 && ([$box xMin] < [$p0 xMax] || [$box xMax] > [$p1 xMin])} {
        incr outside_channel
        puts "     $name lies outside the channel between the packet buffers"
      }
    }
  }
}
expect {$unplaced == 0} pin_sides "$unplaced ports without a pin"
expect {$wrong_edge == 0} pin_sides "$wrong_edge pins off their interface edge"
expect {$outside_channel == 0} pin_sides "$outside_channel AHB pins outside the packet buffer channel"
expect {$wrong_layer == 0} routing_layers "$wrong_layer signal pins off Metal2 and Metal3"

# ----------------------------------------------------------------
# Routing layers: nothing above Metal5 but the grid, nothing on TopMetal2
# ----------------------------------------------------------------

set top_level [[[ord::get_db] getTech] findLayer $max_routing_layer]
set top_level [$top_level getRoutingLevel]
set high_signal 0
set topmetal2 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        continue
      }
      if {[$layer getName] eq "TopMetal2"} {
        incr topmetal2
      }
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        incr high_signal
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_signal
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr topmetal2
      }
    }
  }
}
expect {$high_signal == 0} routing_layers "$high_signal signal shapes above $max_routing_layer"
expect {$topmetal2 == 0} routing_layers "$topmetal2 shapes on TopMetal2"

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
expect {[lsort -unique $supply_layers] eq {TopMetal1}} routing_layers "supply pins on [lsort -unique $supply_layers] (TopMetal1)"

# ----------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------

set flop_types [flop_masters]
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $flop_types $master] < 0} {
    continue
  }
  lappend flops $inst
  if {![is_scan_master $master]} {
    incr plain
    if {$plain <= 5} {
      puts "     [$inst getName] is $master, not a scan type"
    }
  }
}
expect {[llength $flops] > 0 && $plain == 0} scan_flops "$plain of [llength $flops] flip-flops without scan"

# ----------------------------------------------------------------
# Scan chains, traced back from each scan_out
# ----------------------------------------------------------------

set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 adc_clk 7 fab_clk}
set core_chains  {0 1 2 3 4 5}
set chain_limit  0.10

# Driver of a net past buffers and inverters: an output pin, an input port or nothing
proc net_source {net} {
  if {$net eq "NULL"} {
    return [list none "an open pin"]
  }
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return [list none "[llength $drivers] drivers on [$net getName]"]
    }
    set driver [lindex $drivers 0]
    set inst   [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list pin $driver]
    }
  }
  return [list none "no source within 64 cells"]
}

set scan_flops {}
foreach inst $flops {
  if {[is_scan_master [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# Clock port of every scan flop
set flop_clock [dict create]
set unclocked  0
foreach inst $scan_flops {
  lassign [net_source [[$inst findITerm CLK] getNet]] kind source
  if {$kind eq "port"} {
    dict set flop_clock [$inst getName] $source
  } else {
    dict set flop_clock [$inst getName] none
    incr unclocked
  }
}
expect {$unclocked == 0} chain_clocks "$unclocked scan flops whose clock traces to no port"

# Each chain from its scan_out back to a scan_in, one flop at a time
set chain_members [dict create]
set chain_count   0
dict for {chain clock} $chain_clocks {
  set members {}
  set start   "nothing"
  set port    [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result FAIL chains "scan_out\[$chain\] is missing or unconnected"
    dict set chain_members $chain {}
    continue
  }
  set source [net_source [$port getNet]]
  set seen [dict create]
  while {[lindex $source 0] eq "pin"} {
    set inst [[lindex $source 1] getInst]
    if {[[[lindex $source 1] getMTerm] getName] ne "Q" || ![dict exists $flop_clock [$inst getName]]} {
      set start "[$inst getName]/[[[lindex $source 1] getMTerm] getName]"
      break
    }
    if {[dict exists $seen [$inst getName]]} {
      set start "a loop at [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    set members [linsert $members 0 $inst]
    set source [net_source [[$inst findITerm SCD] getNet]]
  }
  if {[lindex $source 0] ne "pin"} {
    set start [lindex $source 1]
  }
  dict set chain_members $chain $members
  if {$start eq "scan_in\[$chain\]" && [llength $members] > 0} {
    incr chain_count
    result PASS chains "chain $chain runs from scan_in\[$chain\] through [llength $members] flops to scan_out\[$chain\]"
  } else {
    result FAIL chains "chain $chain: scan_out\[$chain\] traces back through [llength $members] flops to $start"
  }

  set foreign {}
  foreach inst $members {
    if {[dict get $flop_clock [$inst getName]] ne $clock} {
      lappend foreign "[$inst getName] ([dict get $flop_clock [$inst getName]])"
    }
  }
  expect {[llength $foreign] == 0} chain_clocks \
    "chain $chain: [llength $foreign] flops off $clock [lrange $foreign 0 2]"
}
expect {$chain_count == 8} chains "$chain_count of 8 chains from their scan_in to their scan_out"

# Every scan flop in exactly one chain, every scan enable on scan_en
set times [dict create]
dict for {chain members} $chain_members {
  foreach inst $members {
    dict incr times [$inst getName]
  }
}
set missing 0
set repeated 0
set off_enable 0
foreach inst $scan_flops {
  set name [$inst getName]
  if {![dict exists $times $name]} {
    if {[incr missing] <= 5} {
      puts "     $name is in no chain"
    }
  } elseif {[dict get $times $name] > 1} {
    incr repeated
    puts "     $name is in [dict get $times $name] chains"
  }
  set enable [net_source [[$inst findITerm SCE] getNet]]
  if {$enable ne [list port scan_en]} {
    if {[incr off_enable] <= 5} {
      puts "     $name has its scan enable from [lindex $enable 1]"
    }
  }
}
expect {[llength $scan_flops] > 0 && $missing == 0 && $repeated == 0} chain_coverage \
  "$missing of [llength $scan_flops] scan flops in no chain, $repeated in more than one"
expect {$off_enable == 0} scan_enable "$off_enable of [llength $scan_flops] scan flops with SCE off scan_en"

# A synchroniser's first stage (sync_stage1 of bbrx_sync, reset_stage1 of
# bbrx_reset_sync) feeds its second stage alone, past any buffers, so the
# second stage is also next in its chain
proc net_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    lappend sinks "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst    [$iterm getInst]
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        lappend outputs $other
      }
    }
    set inputs 0
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential] && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend sinks {*}[net_sinks [[lindex $outputs 0] getNet]]
    } else {
      lappend sinks "[$inst getName] [[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

set first_stage_pattern {\.(sync|reset)_stage1(\\?\[\d+\\?\])?_reg$}
set first_stages 0
foreach inst $scan_flops {
  set name [$inst getName]
  if {![regexp $first_stage_pattern $name]} {
    continue
  }
  incr first_stages
  set sinks [lsort [net_sinks [[$inst findITerm Q] getNet]]]
  set held [expr {[llength $sinks] == 2 && [lindex $sinks 0 0] eq [lindex $sinks 1 0] \
                  && [lsort [list [lindex $sinks 0 1] [lindex $sinks 1 1]]] eq {D SCD}}]
  expect {$held} chain_synchronisers "$name feeds [join $sinks {, }]"
}
expect {$first_stages > 0} chain_synchronisers "$first_stages synchroniser first stages found by name"
dict for {chain members} $chain_members {
  if {[llength $members] == 0} {
    continue
  }
  set last [[lindex $members end] getName]
  expect {![regexp $first_stage_pattern $last]} chain_synchronisers \
    "chain $chain ends on $last"
}

# Core chains within 10% of each other
set lengths [lmap chain $core_chains {llength [dict get $chain_members $chain]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
expect {$shortest > 0 && $longest - $shortest <= $chain_limit * $shortest} chain_balance \
  "core chains of $lengths flops (longest at most 10% above the shortest)"

# ----------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------

# Spares are named spare_<row>_<column>_<kind><index> by the placement stage;
# the share counts them against the other standard cells, fill left out
set spare_count  [dict create]
set spare_area   [dict create]
set spare_flops  {}
set open_inputs  0
set other_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![regexp {^spare_\d+_\d+_([a-z]+)\d+$} [$inst getName] -> kind]} {
    set other_area [expr {$other_area + $area}]
    continue
  }
  set key "$kind [$master getName]"
  dict incr spare_count $key
  if {![dict exists $spare_area $key]} {
    dict set spare_area $key 0.0
  }
  dict set spare_area $key [expr {[dict get $spare_area $key] + $area}]
  if {[lsearch -exact $flop_types [$master getName]] >= 0} {
    lappend spare_flops $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      incr open_inputs
      if {$open_inputs <= 5} {
        puts "     [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}

set spare_total 0.0
set spare_cells 0
foreach key [lsort [dict keys $spare_count]] {
  puts [format "     spares %-6s %-18s %5d cells %9.1f um2" {*}$key [dict get $spare_count $key] [dict get $spare_area $key]]
  set spare_total [expr {$spare_total + [dict get $spare_area $key]}]
  incr spare_cells [dict get $spare_count $key]
}
set spare_pct [expr {$other_area > 0 ? 100.0 * $spare_total / $other_area : 0.0}]
set spare_text [format "%d spare cells, %.1f um2, %.2f%% of %.0f um2 of other standard cells" \
  $spare_cells $spare_total $spare_pct $other_area]

set unchained 0
foreach inst $spare_flops {
  if {![dict exists $times [$inst getName]]} {
    incr unchained
  }
}

if {$spares_min_pct eq ""} {
  puts "     $spare_text (no share expected, CHECK_SPARES_MIN_PCT unset)"
} else {
  expect {$spare_pct >= $spares_min_pct} spares "$spare_text (at least $spares_min_pct%)"
  expect {[llength $spare_flops] > 0} spares "[llength $spare_flops] spare scan flops"
}
if {$spares_min_pct ne "" || $spare_cells > 0} {
  expect {$unchained == 0} spares "$unchained of [llength $spare_flops] spare flops in no chain"
  expect {$open_inputs == 0} spares "$open_inputs open inputs on spare cells"
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "check_floorplan: FAILED ([join [lsort -unique $failures] {, }])"
  exit 1
}
puts "check_floorplan: PASSED"
exit 0
