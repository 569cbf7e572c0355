# ----------------------------------------------------------------
# feeds.tcl  -  supply feed points of the chip's TopMetal2 straps
# ----------------------------------------------------------------

# The chip's TopMetal2 straps are taken at the platform grid's pitch and offset,
# VSS first as pdngen lays them. Each net is fed where its own straps cross its
# TopMetal1 pins.
set chip_pitch  75.60
set chip_offset 13.60
set chip_width  2.20

# Feed points of one net as a list of {x y} in microns
proc supply_feed_points {net} {
  set block  [ord::get_db_block]
  set die_ly [microns [[$block getDieArea] yMin]]
  set die_uy [microns [[$block getDieArea] yMax]]
  set first  [expr {$net eq "VSS" ? $::chip_offset : $::chip_offset + $::chip_pitch / 2}]

  set points {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        for {set y [expr {$die_ly + $first}]} {$y < $die_uy} {set y [expr {$y + $::chip_pitch}]} {
          if {$y >= [microns [$box yMin]] && $y <= [microns [$box yMax]]} {
            lappend points [list $x $y]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no TopMetal1 pin of $net to feed"
  }
  return [lsort -real -index 1 [lsort -real -index 0 $points]]
}
