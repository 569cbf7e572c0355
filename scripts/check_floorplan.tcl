# ----------------------------------------------------------------
# check_floorplan.tcl  -  placed design against floorplan and scan targets
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set placed_db    [flow_setting CHECK_PLACED_DB    $build_dir/4_place.odb]
set floorplan_db [flow_setting CHECK_FLOORPLAN_DB $build_dir/2_floorplan.odb]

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
    while {[set op [$decoder next]] != 13} {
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

# A chain exists once scan data pins are driven by other flops or by scan_in
set stitched 0
foreach inst $flops {
  set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {SCD SI TI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [lsearch -exact $flop_types [[[$driver getInst] getMaster] getName]] >= 0} {
        incr stitched
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_in* [$port getName]]} {
        incr stitched
      }
    }
  }
}
if {$stitched == 0} {
  result SKIP chains "no scan chain stitched yet; chains are stitched after placement, so they are not judged here"
} else {
  set chain_outputs 0
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      foreach driver [[$bterm getNet] getITerms] {
        if {[$driver isOutputSignal] && ![string match *tie* [[[$driver getInst] getMaster] getName]]} {
          incr chain_outputs
        }
      }
    }
  }
  expect {$chain_outputs == 8} chains "$stitched stitched scan inputs, $chain_outputs of 8 scan outputs driven by logic"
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
