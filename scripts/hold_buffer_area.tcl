# ----------------------------------------------------------------
# hold_buffer_area.tcl  -  hold repair buffers against cell area
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] target_common.tcl]

set name      hold_buffer_area
set limit_pct 8.0
set limit     [format "< %.1f%% of cell area" $limit_pct]
set odb_file  [flow_setting TARGET_ODB $build_dir/7_final.odb]

require_file $name $limit $odb_file
if {[catch {load_stage $odb_file} message]} {
  target_error $name $limit "reading $odb_file: $message"
}

# ----------------------------------------------------------------
# Cell area and hold buffers
# ----------------------------------------------------------------

# repair_timing -hold names each buffer it inserts holdN; a hierarchical
# database puts the module path in front
set hold_pattern {(^|[./])hold[0-9]+$}

# Fill, decap, tap and antenna cells carry no logic and are left out
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}

set cell_area  0.0
set cell_count 0
set hold_area  0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_types} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$lib_cell eq ""} {
    target_error $name $limit "[$inst getName] is a [$master getName], which no library describes"
  }
  if {![get_property $lib_cell is_buffer]} {
    target_error $name $limit "[$inst getName] carries the hold repair's name but is a [$master getName], not a buffer"
  }
  set hold_area [expr {$hold_area + $area}]
  incr hold_count
  dict incr hold_masters [$master getName]
}
if {$cell_count == 0 || $cell_area <= 0.0} {
  target_error $name $limit "no standard cell in $odb_file"
}

# With no delay cells every fast-corner hold fix is a buffer, so a database
# without one has not been through hold repair, or the repair names its
# buffers differently now; either way a zero would be no measurement
if {$hold_count == 0} {
  target_error $name $limit "no instance named holdN in $odb_file"
}

set share  [expr {100.0 * $hold_area / $cell_area}]
set masters [join [lmap {master count} [dict get $hold_masters] {format "%d %s" $count $master}] ", "]
set detail [format "%d hold buffers, %.1f of %.1f um2 (%s), %s" \
  $hold_count $hold_area $cell_area $masters [file tail $odb_file]]
target_result $name [format "%.2f%%" $share] $limit [expr {$share < $limit_pct}] $detail
