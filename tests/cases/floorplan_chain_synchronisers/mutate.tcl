# ----------------------------------------------------------------
# mutate.tcl  -  a chain cut short on a synchroniser's first stage
# ----------------------------------------------------------------

source flow/common.tcl

load_stage $build_dir/4_place.odb
set block [ord::get_db_block]

# The first synchroniser first stage in the chain order
set stream [open $report_dir/scan_chains.txt]
set lines [split [read $stream] "\n"]
close $stream
foreach line $lines {
  if {[regexp {\.(sync|reset)_stage1(\[\d+\])?_reg$} [lindex $line 2]]} {
    break
  }
}
lassign $line chain position name
set stage [$block findInst [string map {[ \\[ ] \\]} $name]]

set port [$block findBTerm "scan_out\[$chain\]"]
$port disconnect
$port connect [[$stage findITerm Q] getNet]
puts "mutate: chain $chain ends on $name, position $position"

write_db $::env(FLOW_CASE_OUT)
