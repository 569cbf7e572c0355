# ----------------------------------------------------------------
# mutate.tcl  -  extra buffers under the hold repair's names
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]

set source_db [flow_setting TARGET_ODB $build_dir/7_final.odb]
set output_db $::env(TARGET_CASE_ODB)
set share     0.09

load_stage $source_db
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set buffer_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]

# ----------------------------------------------------------------
# Buffers needed for a 9% share
# ----------------------------------------------------------------

set cell_area 0.0
set hold_area 0.0
set last_index 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] ne "CORE"} {
    continue
  }
  set area [expr {[microns [$cell getWidth]] * [microns [$cell getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|[./])hold([0-9]+)$} [$inst getName] -> prefix index]} {
    set hold_area [expr {$hold_area + $area}]
    set last_index [expr {max($last_index, $index)}]
  }
}
set count [expr {max(1, int(ceil(($share * $cell_area - $hold_area) / ((1.0 - $share) * $buffer_area))))}]

# ----------------------------------------------------------------
# Buffers in front of flip-flop data pins, as hold repair places them
# ----------------------------------------------------------------

set added 0
foreach inst [$block getInsts] {
  if {$added >= $count} {
    break
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  set net [$data getNet]
  set location [$inst getLocation]
  foreach step {1 2 3 4} {
    if {$added >= $count} {
      break
    }
    set index [expr {$last_index + $added + 1}]
    set buffer [odb::dbInst_create $block $master hold$index]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block net_hold$index]
    $data disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $data connect $buffered
    set net $buffered
    incr added
  }
}
if {$added < $count} {
  error "only $added of $count buffers found a data pin"
}

write_db $output_db
puts [format "mutate: %d sg13g2_buf_4 named hold%d to hold%d, %.1f um2 added" \
  $added [expr {$last_index + 1}] [expr {$last_index + $added}] [expr {$added * $buffer_area}]]
