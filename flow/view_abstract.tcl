# ----------------------------------------------------------------
# view_abstract.tcl  -  abstract LEF of the routed block
# ----------------------------------------------------------------

source [file join [file dirname [info script]] views_common.tcl]

set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
set abstract  $views_dir/abstract/$top_module.lef
file mkdir $views_dir/abstract

read_db $build_dir/7_final.odb
write_abstract_lef -bloat_occupied_layers $abstract.written

# ----------------------------------------------------------------
# Obstructions inside the outline
# ----------------------------------------------------------------

# The bloat of shapes at the die edge can carry the layer obstructions past
# the outline (1.87 um below it on the grid stage's database), where they
# would block the chip's wires beside the block. Each obstruction is clipped
# to the outline.
set block [ord::get_db_block]
set die   [$block getDieArea]
set width  [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]

set stream [open $abstract.written]
set lines [split [read $stream] "\n"]
close $stream

set clipped {}
set in_obstruction 0
set changed 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> lead x0 y0 x1 y1 tail]} {
    set box [list [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    if {$box ne [list $x0 $y0 $x1 $y1]} {
      incr changed
    }
    set line "$lead[join [lmap value $box {format %g $value}] { }]$tail"
  }
  lappend clipped $line
}

set stream [open $abstract w]
puts -nonewline $stream [join $clipped "\n"]
close $stream
puts "view_abstract: $abstract, $changed obstructions clipped to the ${width} x ${height} um outline"
