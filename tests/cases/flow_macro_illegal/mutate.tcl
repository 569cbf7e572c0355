# ----------------------------------------------------------------
# mutate.tcl  -  SRAMs off grid, overlapping, outside, not fixed
# ----------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set roles [find_macro_roles]

proc move_macro {role x y} {
  set inst [dict get $::roles $role]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# 2 nm east of its place
set box [[dict get $roles bank1_low] getBBox]
move_macro bank1_low [expr {[$box xMin] + 2}] [$box yMin]

# Onto its neighbour
set box [[dict get $roles bank0_low] getBBox]
move_macro bank0_high [expr {[$box xMin] + [dbu 100.0]}] [$box yMin]

# Half past the east core edge
set box [[dict get $roles bank1_high] getBBox]
move_macro bank1_high [expr {[$core xMax] - [$box getDX] / 2}] [$box yMin]

# Left to the placer
[dict get $roles packet_buffer1] setPlacementStatus PLACED
