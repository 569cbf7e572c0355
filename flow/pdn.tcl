# ----------------------------------------------------------------
# pdn.tcl  -  rails, Metal5 and TopMetal1 straps, SRAM grids
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

load_stage $build_dir/2_floorplan.odb

# ----------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------

# A rough 60 mW at 1.2 V before the clock tree gives 50 mA, 2.5 mA for each of
# the 20 TopMetal1 straps of a net (33 mA at 15 mA/um for 2.2 um)
set top_width      2.20
set top_pitch      75.60

# Rails reach TopMetal1 by their own via stacks, so the core's Metal5 straps only
# tie the TopMetal1 straps across and carry next to no current. 1.6 um holds two
# TopVia1 cuts across; a pair every 20 rows blocks 12 of 180 Metal5 tracks.
set row_height     [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set core_m5_width  1.60
set core_m5_pitch  [expr {20 * $row_height}]

# Each SRAM draws about 1 mA. A pair every 37.8 um lays a VDD strap across every
# VDD! and VDDARRAY! run (38.8 um and more) in R0 and MX, so a strap carries a
# third of that at most, against 3.2 mA for 1.6 um at 2 mA/um. It blocks about
# 12 of the 90 Metal5 tracks over a macro.
set sram_m5_width  1.60
set sram_m5_pitch  37.80
set sram_m5_offset 19.00

# ----------------------------------------------------------------
# TopMetal1 offset
# ----------------------------------------------------------------

# Every row segment between the macros must cross a TopMetal1 strap of each
# net, or its rails stay unconnected (PDN-0179 in the AHB channel). A strap
# across the edge of a macro or its halo meets the end of a Metal5 strap in a
# sliver too narrow for TopVia1 (PDN-0110). Of the offsets clear of both, the
# one with the least sum over all rails of the squared length beyond their end
# stacks is taken, since a rail end drops with the square of that length.
set block      [ord::get_db_block]
set core_lx    [microns [[$block getCoreArea] xMin]]
set core_ux    [microns [[$block getCoreArea] xMax]]
set edges      {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  foreach x [list [expr {[microns [$box xMin]] - $macro_halo}] [microns [$box xMin]] \
                  [microns [$box xMax]] [expr {[microns [$box xMax]] + $macro_halo}]] {
    if {$x > $core_lx && $x < $core_ux} {
      lappend edges $x
    }
  }
}

set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr segments [list [microns [$box xMin]] [microns [$box xMax]]]
}

# Squared rail lengths beyond the outermost straps of one net in a segment, or
# -1 when none of its straps lies within; pdngen starts the straps at the offset
proc rail_ends {x1 x2 position} {
  set half  [expr {$::top_width / 2}]
  set first [expr {$position + max(0, ceil(($x1 + $half - $position) / $::top_pitch)) * $::top_pitch}]
  set last  [expr {$position + floor(($x2 - $half - $position) / $::top_pitch) * $::top_pitch}]
  if {$first > $last} {
    return -1
  }
  return [expr {($first - $x1) ** 2 + ($x2 - $last) ** 2}]
}

set half_pitch     [expr {$top_pitch / 2}]
set clear_of_edges [expr {$top_width / 2 + 0.4}]
set top_offset     -1
set best_ends      1e18
set clearance      -1
for {set step 20} {$step < 20 + round($top_pitch / 0.1)} {incr step} {
  set offset [expr {$step * 0.1}]
  set nearest $half_pitch
  foreach x $edges {
    set phase [expr {fmod($x - $core_lx - $offset, $half_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $half_pitch}]
    }
    set nearest [expr {min($nearest, $phase, $half_pitch - $phase)}]
  }
  if {$nearest < $clear_of_edges} {
    continue
  }
  set ends 0
  dict for {segment rows} $segments {
    foreach position [list [expr {$core_lx + $offset}] [expr {$core_lx + $offset + $half_pitch}]] {
      set squares [rail_ends {*}$segment $position]
      if {$squares < 0} {
        set ends 1e18
        break
      }
      set ends [expr {$ends + $rows * $squares}]
    }
  }
  if {$ends < $best_ends} {
    set best_ends  $ends
    set clearance  $nearest
    set top_offset $offset
  }
}
if {$top_offset < 0} {
  error "no TopMetal1 offset at a $top_pitch um pitch serves every row segment clear of the macro edges"
}
puts [format "pdn: TopMetal1 offset %.2f um, %.2f um from the nearest macro or halo edge" $top_offset $clearance]

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------

# TopMetal1 straps are the block's supply pins; TopMetal2 is left to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Metal5 runs east-west like the rails: a strap over a rail of either net took
# that rail's via stack to TopMetal1 and left it unconnected (PDN-0179), so the
# straps lie mid-row, clear of every stack
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width $core_m5_width -pitch $core_m5_pitch \
  -offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! run upright on Metal4; Metal5 straps cross
# them. The halo is the placement halo, so the core grid stops where cells do.
define_pdn_grid -name sram -macro -cells [list $single_port_master $two_port_master] \
  -voltage_domains CORE -grid_over_boundary -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
  -offset $sram_m5_offset -starts_with POWER

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# Standard cells are placed later, and checked again there
check_stage pdn {macros supply_pins grid}

write_db $build_dir/3_pdn.odb.tmp
file rename -force $build_dir/3_pdn.odb.tmp $build_dir/3_pdn.odb
