# ----------------------------------------------------------------
# check_abstract.tcl  -  abstract LEF read back against the layout
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow views_common.tcl]

set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
set abstract  [flow_setting CHECK_ABSTRACT $views_dir/$top_module.lef]
set failures  {}

proc result {status item text} {
  puts [format "%-4s %-14s %s" $status $item $text]
  if {$status eq "FAIL"} {
    lappend ::failures $item
  }
}

foreach file [list $build_dir/7_final.odb $abstract] {
  if {![file readable $file]} {
    result FAIL files "$file is missing"
    puts "check_abstract: FAILED (files)"
    exit 1
  }
}

# The layout brings the technology, and the abstract is read into it as a library
read_db $build_dir/7_final.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
read_lef $abstract

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $top_module]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  result FAIL files "no macro $top_module in $abstract"
  puts "check_abstract: FAILED (files)"
  exit 1
}

proc box_text {box} {
  return [format "%s (%.3f %.3f %.3f %.3f)" [[$box getTechLayer] getName] [microns [$box xMin]] \
    [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_key {box} {
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set width  [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
if {[$master getWidth] == $width && [$master getHeight] == $height && $die_x0 == 0 && $die_y0 == 0} {
  result PASS outline [format "%.2f x %.2f um, as the die" [microns $width] [microns $height]]
} else {
  result FAIL outline [format "%.2f x %.2f um in the abstract, die %.2f x %.2f um at (%.2f %.2f)" \
    [microns [$master getWidth]] [microns [$master getHeight]] [microns $width] [microns $height] \
    [microns $die_x0] [microns $die_y0]]
}

proc inside {box} {
  return [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= $::width && [$box yMax] <= $::height}]
}

# Side of the outline that a pin touches, or none
proc touched_edge {box} {
  if {[$box xMin] == 0} {
    return west
  }
  if {[$box xMax] == $::width} {
    return east
  }
  if {[$box yMin] == 0} {
    return south
  }
  if {[$box yMax] == $::height} {
    return north
  }
  return none
}

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

set signal_faults {}
set supply_faults {}
set signal_count 0
set supply_count 0
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set mterm [$master findMTerm $name]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {$mterm eq "NULL"} {
    lappend [expr {$supply ? "supply_faults" : "signal_faults"}] "$name missing"
    continue
  }
  set layout {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout [box_key $box]
    }
  }
  set abstract_boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract_boxes $box
    }
  }
  set keys    {}
  set extra   {}
  set missing {}
  foreach box $abstract_boxes {
    lappend keys [box_key $box]
    if {[box_key $box] ni $layout} {
      lappend extra [box_text $box]
    }
  }
  foreach key $layout {
    if {$key ni $keys} {
      lappend missing $key
    }
  }
  if {[llength $extra] || [llength $missing]} {
    lappend [expr {$supply ? "supply_faults" : "signal_faults"}] \
      "$name has [llength $extra] shapes not in the layout ([join [lrange $extra 0 1] {, }]) and lacks [llength $missing] of its shapes"
    continue
  }

  if {$supply} {
    incr supply_count
    if {[$mterm getSigType] ne [$bterm getSigType]} {
      lappend supply_faults "$name is [$mterm getSigType], [$bterm getSigType] in the layout"
    }
    foreach box $abstract_boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1" || ![inside $box]} {
        lappend supply_faults "$name has [box_text $box]"
      }
    }
    continue
  }

  incr signal_count
  set edge [port_edge $name]
  foreach box $abstract_boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $pin_layers || [touched_edge $box] ne $edge || ![inside $box]} {
      lappend signal_faults "$name on the $edge edge has [box_text $box] ([touched_edge $box] edge)"
    }
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend signal_faults "[$mterm getName] is not a port of the layout"
  }
}

if {[llength $signal_faults] == 0 && $signal_count > 0} {
  result PASS signal_pins "$signal_count pins as in the layout, each on its edge in [join $pin_layers { or }]"
} else {
  result FAIL signal_pins "[llength $signal_faults] faults: [join [lrange $signal_faults 0 4] {; }]"
}
if {[llength $supply_faults] == 0 && $supply_count == 2} {
  result PASS supply_pins "VDD and VSS as in the layout, on TopMetal1 only"
} else {
  result FAIL supply_pins "$supply_count supply pins, [llength $supply_faults] faults: [join [lrange $supply_faults 0 4] {; }]"
}

# ----------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------

# Every routing layer from Metal1 to TopMetal1 is covered inside the outline,
# and nothing lies on TopMetal2, which belongs to the chip
set covered_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set obstruction_faults {}
set area [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {![inside $box]} {
    lappend obstruction_faults "[box_text $box] leaves the outline"
  }
  if {[[$box getTechLayer] getType] eq "ROUTING" && $layer ni $covered_layers} {
    lappend obstruction_faults "[box_text $box] on a layer of the chip"
  }
  dict incr area $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
foreach layer $covered_layers {
  set layer_area [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0}]
  if {$layer_area < $width * $height} {
    lappend obstruction_faults [format "%s covers %.1f%% of the outline" $layer [expr {100.0 * $layer_area / ($width * $height)}]]
  }
}
if {[llength $obstruction_faults] == 0} {
  result PASS obstructions "[join $covered_layers {, }] cover the outline, nothing beyond it or above TopMetal1"
} else {
  result FAIL obstructions "[llength $obstruction_faults] faults: [join [lrange $obstruction_faults 0 4] {; }]"
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "check_abstract: FAILED ([join [lsort -unique $failures] {, }])"
  exit 1
}
puts "check_abstract: PASSED ([file tail $abstract])"
