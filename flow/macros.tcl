# ----------------------------------------------------------------
# macros.tcl  -  SRAMs along the search data flow
# ----------------------------------------------------------------

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_lx    [microns [$core xMin]]
set core_ly    [microns [$core yMin]]
set core_ux    [microns [$core xMax]]
set core_uy    [microns [$core yMax]]
set roles      [find_macro_roles]

proc role_size {role} {
  set master [[dict get $::roles $role] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Flip-flops whose names fall under the given units
set flop_types [flop_masters]
proc unit_flops {patterns} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::flop_types [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}

lassign [role_size bank0_low]      sram_width   sram_height
lassign [role_size packet_buffer0] buffer_width buffer_height

# ----------------------------------------------------------------
# Packet buffers
# ----------------------------------------------------------------

# North edge, pins facing south to the AHB slave; the gap between them is the AHB channel
set buffer_y [snap [expr {$core_uy - $buffer_height}] 0.005]
place_macro -macro_name [[dict get $roles packet_buffer0] getName] \
  -location [list $core_lx $buffer_y] -orientation R0 -exact
place_macro -macro_name [[dict get $roles packet_buffer1] getName] \
  -location [list [snap [expr {$core_ux - $buffer_width}] 0.005] $buffer_y] -orientation R0 -exact

# ----------------------------------------------------------------
# Search banks
# ----------------------------------------------------------------

# Front end, FIFO and tracking lie west of the array, deframer and MAC stream east
set west_flops  [unit_flops {{^u_front_end[./]} {^u_stream_fifo[./]} {^u_tracking[./]}}]
set east_flops  [unit_flops {{^u_deframer[./]} {^u_mac_stream[./]} {^u_buffer_owner[./]}}]
if {$west_flops + $east_flops > 0} {
  set west_share [expr {double($west_flops) / ($west_flops + $east_flops)}]
} else {
  set west_share 0.6
}
set west_share [expr {min(0.75, max(0.5, $west_share))}]

set bank_gap    [expr {2 * $macro_halo}]
set bank_width  [expr {2 * $sram_width + $bank_gap}]
set bank_x      [snap [expr {$core_lx + $west_share * ($core_ux - $core_lx - $bank_width)}] 0.48]

# The array between the banks gets the search's share of the cell area at 70% density,
# leaving at least 200 um above bank 1 for the AHB slave and the packet writer
set search_flops [unit_flops {{^u_search[./]}}]
set all_flops    [unit_flops {{.}}]
set search_share [expr {$all_flops > 0 ? double($search_flops) / $all_flops : 0.5}]
set array_height [expr {$search_share * [cell_area_um2] / ($bank_width * 0.7)}]
set upper_height [expr {$core_uy - $core_ly - 2 * $sram_height - $buffer_height}]
set array_height [expr {min(max($array_height, 160.0), $upper_height - 200.0)}]

set bank0_y     $core_ly
set bank1_y     [snap [expr {$core_ly + $sram_height + $array_height}] 0.005]

puts [format "macros: west share %.2f, search share %.2f, array height %.1f um, bank x %.2f" \
  $west_share $search_share $array_height $bank_x]

# Bank 0 mirrored so its pins face north; phases 0-3 under the low SRAM, 4-7 under the high
foreach {role x y orient} [list \
    bank0_low  $bank_x                                 $bank0_y MX \
    bank0_high [snap [expr {$bank_x + $sram_width + $bank_gap}] 0.005] $bank0_y MX \
    bank1_low  $bank_x                                 $bank1_y R0 \
    bank1_high [snap [expr {$bank_x + $sram_width + $bank_gap}] 0.005] $bank1_y R0] {
  place_macro -macro_name [[dict get $roles $role] getName] -location [list $x $y] -orientation $orient -exact
}

# ----------------------------------------------------------------
# Halos and rows
# ----------------------------------------------------------------

set halo [dbu $macro_halo]
foreach inst [block_macros] {
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------
# Soft blockages over channels
# ----------------------------------------------------------------

# Any gap under four halos between two macros, or a macro and the core edge, is a channel
set channel_limit [dbu [expr {4 * $macro_halo}]]
set boxes {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc add_channel {x1 y1 x2 y2} {
  if {$x2 > $x1 && $y2 > $y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
    $blockage setSoft
    lappend ::channels [list $x1 $y1 $x2 $y2]
  }
}

set channels {}
foreach a $boxes {
  lassign $a ax1 ay1 ax2 ay2
  foreach b $boxes {
    lassign $b bx1 by1 bx2 by2
    if {$bx1 >= $ax2 && $bx1 - $ax2 < $channel_limit} {
      add_channel $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]
    }
    if {$by1 >= $ay2 && $by1 - $ay2 < $channel_limit} {
      add_channel [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1
    }
  }
  lassign $core_box cx1 cy1 cx2 cy2
  if {$ax1 > $cx1 && $ax1 - $cx1 < $channel_limit} { add_channel $cx1 $ay1 $ax1 $ay2 }
  if {$cx2 > $ax2 && $cx2 - $ax2 < $channel_limit} { add_channel $ax2 $ay1 $cx2 $ay2 }
  if {$ay1 > $cy1 && $ay1 - $cy1 < $channel_limit} { add_channel $ax1 $cy1 $ax2 $ay1 }
  if {$cy2 > $ay2 && $cy2 - $ay2 < $channel_limit} { add_channel $ax1 $ay2 $ax2 $cy2 }
}

# The AHB channel is wider than the rule above when the core grows
set buffer0_box [[dict get $roles packet_buffer0] getBBox]
set buffer1_box [[dict get $roles packet_buffer1] getBBox]
if {[$buffer1_box xMin] - [$buffer0_box xMax] >= $channel_limit} {
  add_channel [$buffer0_box xMax] [$buffer0_box yMin] [$buffer1_box xMin] [$buffer0_box yMax]
}

foreach channel $channels {
  puts [format "soft blockage %.2f %.2f %.2f %.2f" {*}[lmap value $channel {microns $value}]]
}
