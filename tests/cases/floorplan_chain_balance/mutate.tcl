# ----------------------------------------------------------------
# mutate.tcl  -  the tail of chain 0 moved ahead of chain 1
# ----------------------------------------------------------------

source flow/common.tcl

load_stage $build_dir/4_place.odb
set block [ord::get_db_block]

set stream [open $report_dir/scan_chains.txt]
set lines [split [read $stream] "\n"]
close $stream
set chains [dict create]
foreach line $lines {
  if {[string match #* $line] || [llength $line] != 3} {
    continue
  }
  dict lappend chains [lindex $line 0] [$block findInst [string map {[ \\[ ] \\]} [lindex $line 2]]]
}
set first  [dict get $chains 0]
set second [dict get $chains 1]
set cut    400

# scan_in[0] to flop 400 of chain 0, then scan_in[1] through the rest of chain 0 and all of chain 1
set head_end   [lindex $first $cut]
set tail_start [lindex $first [expr {$cut + 1}]]
set tail_end   [lindex $first end]

set scan_out0 [$block findBTerm "scan_out\[0\]"]
$scan_out0 disconnect
$scan_out0 connect [[$head_end findITerm Q] getNet]

[$tail_start findITerm SCD] disconnect
[$tail_start findITerm SCD] connect [[$block findBTerm "scan_in\[1\]"] getNet]

set join [[lindex $second 0] findITerm SCD]
$join disconnect
$join connect [[$tail_end findITerm Q] getNet]

write_db $::env(FLOW_CASE_OUT)
