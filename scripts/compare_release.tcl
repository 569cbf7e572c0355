# ----------------------------------------------------------------
# compare_release.tcl  -  SRAM placement and abstract against a release
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set base_db  [flow_setting COMPARE_BASE_DB  $root_dir/build/eco1/flow/7_final.odb]
set new_db   [flow_setting COMPARE_NEW_DB   $root_dir/build/lp/flow/7_final.odb]
set base_lef [flow_setting COMPARE_BASE_LEF $root_dir/views/bbrx.lef]
set new_lef  [flow_setting COMPARE_NEW_LEF  $root_dir/build/lp/views/bbrx.lef]
set base_release [flow_setting COMPARE_BASE_NAME 1.1]

set failures {}

proc result {status item text} {
  puts [format "%-4s %-14s %s" $status $item $text]
  if {$status eq "FAIL"} {
    lappend ::failures $item
  }
}

proc verdict {} {
  if {[llength $::failures] > 0} {
    puts "compare_release: FAILED ([join [lsort -unique $::failures] {, }])"
    exit 1
  }
  puts "compare_release: PASSED"
  exit 0
}

foreach file [list $base_db $new_db $base_lef $new_lef] {
  if {![file exists $file]} {
    result FAIL input "$file is missing"
  }
}
if {[llength $failures] > 0} {
  verdict
}

# ----------------------------------------------------------------
# Databases
# ----------------------------------------------------------------

proc open_block {file} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    result FAIL input "$file does not read: $message"
    verdict
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    result FAIL input "$file holds no block"
    verdict
  }
  return [$chip getBlock]
}

proc rect_um {block rect} {
  set units [$block getDbUnitsPerMicron]
  return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {format %.3f [expr {double($value) / $units}]}]
}

# Lower left corner as placed, as DEF gives it
proc place_um {block inst} {
  set units [$block getDbUnitsPerMicron]
  return [lmap value [$inst getLocation] {format %.3f [expr {double($value) / $units}]}]
}

# One SRAM for each role, by master and hierarchy name
proc macro_roles_of {block} {
  set roles [dict create]
  foreach {role master pattern} $::macro_roles {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    dict set roles $role $found
  }
  return $roles
}

set base_block [open_block $base_db]
set new_block  [open_block $new_db]

foreach {item method} {die getDieArea core getCoreArea} {
  set base [rect_um $base_block [$base_block $method]]
  set new  [rect_um $new_block [$new_block $method]]
  result [expr {$base eq $new ? "PASS" : "FAIL"}] $item "{$new} um ($::base_release {$base})"
}

# ----------------------------------------------------------------
# SRAM origins and orientations
# ----------------------------------------------------------------

set base_roles [macro_roles_of $base_block]
set new_roles  [macro_roles_of $new_block]
foreach {role master pattern} $macro_roles {
  set base_found [dict get $base_roles $role]
  set new_found  [dict get $new_roles $role]
  if {[llength $base_found] != 1 || [llength $new_found] != 1} {
    result FAIL macro "$role matches [llength $new_found] instances, [llength $base_found] in $::base_release (one each)"
    continue
  }
  set base_inst [lindex $base_found 0]
  set new_inst  [lindex $new_found 0]
  set base_place [list {*}[place_um $base_block $base_inst] [$base_inst getOrient]]
  set new_place  [list {*}[place_um $new_block $new_inst] [$new_inst getOrient]]
  result [expr {$base_place eq $new_place ? "PASS" : "FAIL"}] macro \
    "$role [$new_inst getName] at [lrange $new_place 0 1] [lindex $new_place 2] ($::base_release [lrange $base_place 0 1] [lindex $base_place 2])"
}

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------

# Reads the one macro of a LEF into a dict: size, pins (direction, use,
# sorted shapes) and obstructions by layer. Any statement outside this
# set stops the comparison.
proc read_abstract {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream

  set macro        ""
  set size         {}
  set pins         [dict create]
  set shapes       [dict create]
  set obstructions [dict create]
  set context      top
  set pin          ""
  set layer        ""
  set number       0
  foreach line $lines {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    set words   [regexp -all -inline {\S+} [string trimright $line " ;"]]
    set keyword [lindex $words 0]
    switch -- $context/$keyword {
      top/VERSION - top/BUSBITCHARS - top/DIVIDERCHAR - units/DATABASE - macro/FOREIGN - macro/CLASS -
      macro/SYMMETRY - macro/ORIGIN - pin/SHAPE {
      }
      top/UNITS {
        set context units
      }
      units/END {
        set context top
      }
      top/MACRO {
        if {$macro ne ""} {
          error "$file:$number: a second macro [lindex $words 1]"
        }
        set macro   [lindex $words 1]
        set context macro
      }
      macro/SIZE {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
      macro/PIN {
        set pin     [lindex $words 1]
        set context pin
        dict set pins $pin [dict create direction "" use ""]
        dict set shapes $pin {}
      }
      pin/DIRECTION {
        dict set pins $pin direction [lindex $words 1]
      }
      pin/USE {
        dict set pins $pin use [lindex $words 1]
      }
      pin/PORT {
        set context port
      }
      port/LAYER - obs/LAYER {
        set layer [lindex $words 1]
      }
      port/RECT {
        dict lappend shapes $pin [list $layer {*}[lmap value [lrange $words 1 4] {format %.3f $value}]]
      }
      obs/RECT {
        dict lappend obstructions $layer [lmap value [lrange $words 1 4] {format %.3f $value}]
      }
      port/END {
        set context pin
      }
      pin/END {
        set context macro
      }
      macro/OBS {
        set context obs
      }
      obs/END {
        set context macro
      }
      macro/END {
        set context top
      }
      top/END {
        if {[lindex $words 1] ne "LIBRARY"} {
          error "$file:$number: unparsed at the top level: $line"
        }
      }
      default {
        error "$file:$number: unparsed in $context: $line"
      }
    }
  }
  if {$macro eq "" || $context ne "top" || [llength $size] != 2} {
    error "$file: no complete macro"
  }

  # Shapes compare as sorted lists
  dict for {name fields} $pins {
    dict set pins $name shapes [lsort [dict get $shapes $name]]
  }
  dict for {name boxes} $obstructions {
    dict set obstructions $name [lsort $boxes]
  }
  return [dict create macro $macro size $size pins $pins obstructions $obstructions]
}

foreach {side file} [list base $base_lef new $new_lef] {
  if {[catch {set abstract_$side [read_abstract $file]} message]} {
    result FAIL input $message
    verdict
  }
}

set base_size [dict get $abstract_base size]
set new_size  [dict get $abstract_new size]
result [expr {[dict get $abstract_base macro] eq [dict get $abstract_new macro] && $base_size eq $new_size ? "PASS" : "FAIL"}] \
  size "[dict get $abstract_new macro] [join $new_size { by }] um ($::base_release [dict get $abstract_base macro] [join $base_size { by }])"

# Every pin by name, direction, use, layer and shapes
set base_pins [dict get $abstract_base pins]
set new_pins  [dict get $abstract_new pins]
set differ    0
foreach name [lsort -unique [concat [dict keys $base_pins] [dict keys $new_pins]]] {
  if {![dict exists $new_pins $name]} {
    puts "     pin $name is missing"
    incr differ
    continue
  }
  if {![dict exists $base_pins $name]} {
    puts "     pin $name is not in $::base_release"
    incr differ
    continue
  }
  foreach field {direction use shapes} {
    set base [dict get $base_pins $name $field]
    set new  [dict get $new_pins $name $field]
    if {$base ne $new} {
      if {$field eq "shapes"} {
        puts "     pin $name shapes [lrange $new 0 2] ($::base_release [lrange $base 0 2])"
      } else {
        puts "     pin $name $field $new ($::base_release $base)"
      }
      incr differ
      break
    }
  }
}
result [expr {$differ == 0 ? "PASS" : "FAIL"}] pins \
  "$differ of [dict size $base_pins] pins differ in name, direction, use, layer or shapes ([dict size $new_pins] pins)"

# Obstructions layer by layer
set base_obstructions [dict get $abstract_base obstructions]
set new_obstructions  [dict get $abstract_new obstructions]
foreach layer [lsort -unique [concat [dict keys $base_obstructions] [dict keys $new_obstructions]]] {
  set base [expr {[dict exists $base_obstructions $layer] ? [dict get $base_obstructions $layer] : {}}]
  set new  [expr {[dict exists $new_obstructions $layer] ? [dict get $new_obstructions $layer] : {}}]
  result [expr {$base eq $new ? "PASS" : "FAIL"}] obstructions \
    "$layer [llength $new] rectangles ($::base_release [llength $base])[expr {$base eq $new ? {} : { with other shapes}}]"
}
if {[dict size $base_obstructions] == 0} {
  result FAIL obstructions "$::base_release's abstract has no obstruction"
}

verdict
