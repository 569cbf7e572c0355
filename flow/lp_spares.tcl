# ----------------------------------------------------------------
# lp_spares.tcl  -  spare cells over the core
# ----------------------------------------------------------------

# Sourced by lp_place.tcl between global placement and scan stitching. Each
# cluster sits on a point of a regular grid clear of the SRAM keep-outs;
# detailed placement then legalises it among the placed cells.

set block        [ord::get_db_block]
set spare_share  0.01
set tie_fanout   8

# ----------------------------------------------------------------
# Cluster mix
# ----------------------------------------------------------------

# The scan master the design already uses most
set flop_types [flop_masters]
set scan_count [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $flop_types $master] >= 0 && [is_scan_master $master]} {
    dict incr scan_count $master
  }
}
if {[dict size $scan_count] == 0} {
  error "spares: the design has no scan flop to copy"
}
set spare_flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $scan_count] 0]

set cluster_mix [list \
  nand  sg13g2_nand2_1  2 \
  nor   sg13g2_nor2_1   2 \
  inv   sg13g2_inv_2    2 \
  buf   sg13g2_buf_2    2 \
  mux   sg13g2_mux2_1   1 \
  aoi   sg13g2_a21oi_1  2 \
  flop  $spare_flop     1]
set tie_low  sg13g2_tielo
set tie_high sg13g2_tiehi

# Flop pins, as the kit names them
set flop_master [[ord::get_db] findMaster $spare_flop]
foreach {role pin} {clock CLK data D reset RESET_B scan_data SCD scan_enable SCE output Q} {
  if {[$flop_master findMTerm $pin] eq "NULL"} {
    error "spares: $spare_flop has no $pin pin ($role)"
  }
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Every combinational input and the flop's D take a tie-low pin, at most
# Liberty's fanout limit of 8 to each tie cell
set low_loads 0
foreach {kind name count} $cluster_mix {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: $name is not in the loaded libraries"
  }
  set tied [expr {$kind eq "flop" ? 1 : [llength [input_pins $master]]}]
  incr low_loads [expr {$count * $tied}]
}
set low_ties [expr {($low_loads + $tie_fanout - 1) / $tie_fanout}]
lappend cluster_mix tielo $tie_low $low_ties tiehi $tie_high 1

# ----------------------------------------------------------------
# Approved list
# ----------------------------------------------------------------

set approved_file [file join [file dirname $dont_use_file] approved.txt]
set approved      [read_name_list $approved_file]
set banned        [read_name_list $dont_use_file]
foreach {kind name count} $cluster_mix {
  if {$name ni $approved || $name in $banned} {
    error "spares: $name is not on the approved list ($approved_file)"
  }
}

# ----------------------------------------------------------------
# Cluster count from the cell area
# ----------------------------------------------------------------

set cluster_area  0.0
set cluster_width 0.0
foreach {kind name count} $cluster_mix {
  set master [[ord::get_db] findMaster $name]
  set cluster_area  [expr {$cluster_area + $count * [master_area $master]}]
  set cluster_width [expr {$cluster_width + $count * [microns [$master getWidth]]}]
}
set cell_area     [cell_area_um2]
set wanted        [expr {max(1, round($spare_share * $cell_area / $cluster_area))}]

# ----------------------------------------------------------------
# Grid points clear of the SRAM keep-outs
# ----------------------------------------------------------------

set site          [[lindex [$block getRows] 0] getSite]
set site_width    [microns [$site getWidth]]
set row_height    [microns [$site getHeight]]
set core          [$block getCoreArea]
set core_lx       [microns [$core xMin]]
set core_ly       [microns [$core yMin]]
set core_ux       [microns [$core xMax]]
set core_uy       [microns [$core yMax]]
set core_width    [expr {$core_ux - $core_lx}]
set core_height   [expr {$core_uy - $core_ly}]

# A cluster fills rows of about 20 um around its point
set stack_width   20.0
set stack_rows    [expr {int(ceil($cluster_width / $stack_width)) + 1}]
set half_width    [expr {$stack_width / 2 + 5.0}]
set half_height   [expr {$stack_rows * $row_height / 2 + 5.0}]

set keepouts {}
foreach inst [block_macros] {
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr {$halo eq "NULL" ? $macro_halo : max($macro_halo, [microns [$halo xMin]])}]
  lappend keepouts [list [expr {[microns [$box xMin]] - $grow}] [expr {[microns [$box yMin]] - $grow}] \
                         [expr {[microns [$box xMax]] + $grow}] [expr {[microns [$box yMax]] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc point_is_free {x y} {
  set x1 [expr {$x - $::half_width}]
  set y1 [expr {$y - $::half_height}]
  set x2 [expr {$x + $::half_width}]
  set y2 [expr {$y + $::half_height}]
  if {$x1 < $::core_lx || $y1 < $::core_ly || $x2 > $::core_ux || $y2 > $::core_uy} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return 1
}

# The grid whose free points come nearest the wanted cluster count
set points {}
set grid   {}
for {set columns 2} {$columns <= 60} {incr columns} {
  set rows      [expr {max(1, round($columns * $core_height / $core_width))}]
  set candidate {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_lx + ($column + 0.5) * $core_width / $columns}]
      set y [expr {$core_ly + ($row + 0.5) * $core_height / $rows}]
      if {[point_is_free $x $y]} {
        lappend candidate [list $row $column $x $y]
      }
    }
  }
  if {[llength $points] == 0 || abs([llength $candidate] - $wanted) < abs([llength $points] - $wanted)} {
    set points $candidate
    set grid   [list $columns $rows]
  }
}
if {[llength $points] == 0} {
  error "spares: no grid point lies clear of the SRAM keep-outs"
}

# ----------------------------------------------------------------
# Clock, scan enable and row orientation
# ----------------------------------------------------------------

# Spare flops take the search trunk gate's clock, so they toggle only while a search runs
set search_gate {}
foreach {role clock pattern} $trunk_gates {
  if {$role ne "search"} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && [regexp $pattern [$inst getName]]} {
      lappend search_gate $inst
    }
  }
}
if {[llength $search_gate] != 1} {
  error "spares: the search trunk gate pattern matches [llength $search_gate] clock gates"
}
set search_clock [[[lindex $search_gate 0] findITerm GCLK] getNet]
if {$search_clock eq "NULL"} {
  error "spares: the search trunk gate drives no clock net"
}
set scan_enable [[$block findBTerm scan_en] getNet]

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# ----------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------

set spare_insts  {}
set kind_count   [dict create]
set kind_area    [dict create]
set kind_master  [dict create]

foreach point $points {
  lassign $point row column x y
  set prefix "spare_${row}_${column}"

  # Cells side by side in rows from the lower left of the stack
  set left   [expr {$core_lx + [snap [expr {$x - $stack_width / 2 - $core_lx}] $site_width]}]
  set bottom [expr {$core_ly + [snap [expr {$y - $stack_rows * $row_height / 2 - $core_ly}] $row_height]}]
  set here_x $left
  set here_y $bottom
  set cluster [dict create]
  foreach {kind name count} $cluster_mix {
    set master [[ord::get_db] findMaster $name]
    for {set index 1} {$index <= $count} {incr index} {
      set width [microns [$master getWidth]]
      if {$here_x + $width > $left + $stack_width && $here_x > $left} {
        set here_x $left
        set here_y [expr {$here_y + $row_height}]
      }
      set inst [odb::dbInst_create $block $master "${prefix}_$kind$index"]
      set y_dbu [dbu $here_y]
      set orient [expr {[dict exists $row_orient $y_dbu] ? [dict get $row_orient $y_dbu] : "R0"}]
      $inst setOrient $orient
      $inst setLocation [dbu $here_x] $y_dbu
      $inst setPlacementStatus PLACED
      set here_x [expr {$here_x + $width}]

      dict lappend cluster $kind $inst
      lappend spare_insts $inst
      dict incr kind_count $kind
      dict set kind_master $kind $name
      if {![dict exists $kind_area $kind]} {
        dict set kind_area $kind 0.0
      }
      dict set kind_area $kind [expr {[dict get $kind_area $kind] + [master_area $master]}]
    }
  }

  # Tie nets, one to each tie cell
  set low_nets {}
  set tie_index 0
  foreach tie [dict get $cluster tielo] {
    set net [odb::dbNet_create $block "${prefix}_low[incr tie_index]"]
    [$tie findITerm L_LO] connect $net
    lappend low_nets $net
  }
  set high_net [odb::dbNet_create $block "${prefix}_high"]
  [[dict get $cluster tiehi] findITerm L_HI] connect $high_net

  # Combinational inputs and the flop's D low, in turn over the tie nets
  set load 0
  foreach {kind name count} $cluster_mix {
    if {$kind in {tielo tiehi}} {
      continue
    }
    foreach inst [dict get $cluster $kind] {
      set pins [expr {$kind eq "flop" ? {D} : [input_pins [$inst getMaster]]}]
      foreach pin $pins {
        [$inst findITerm $pin] connect [lindex $low_nets [expr {$load / $tie_fanout}]]
        incr load
      }
    }
  }

  # Flop reset high, clock from the search gate, scan enable shared; SCD and Q are left to stitching
  set flop [dict get $cluster flop]
  [$flop findITerm RESET_B] connect $high_net
  [$flop findITerm CLK]     connect $search_clock
  [$flop findITerm SCE]     connect $scan_enable
}

# ----------------------------------------------------------------
# Supplies and dont_touch
# ----------------------------------------------------------------

global_connect

# Resizer and buffer removal leave the spares alone. The flops stay free, because
# the clock tree builder reconnects their clock pins (ODB-0370 on a dont_touch cell).
foreach inst $spare_insts {
  if {[[$inst getMaster] getName] ne $spare_flop} {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------

set spare_area 0.0
puts [format "spares: %d clusters on a %d x %d grid (%d wanted), %d cells" \
  [llength $points] {*}$grid $wanted [llength $spare_insts]]
puts [format "spares: %-6s %-18s %6s %10s" kind master count "area um2"]
foreach kind [dict keys $kind_count] {
  puts [format "spares: %-6s %-18s %6d %10.1f" $kind [dict get $kind_master $kind] \
    [dict get $kind_count $kind] [dict get $kind_area $kind]]
  set spare_area [expr {$spare_area + [dict get $kind_area $kind]}]
}
puts [format "spares: %-6s %-18s %6d %10.1f  %.2f%% of %.0f um2 of standard cells" total "" \
  [llength $spare_insts] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
