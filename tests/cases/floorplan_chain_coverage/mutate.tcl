# ----------------------------------------------------------------
# mutate.tcl  -  a flop left out of chain 2, an enable left open
# ----------------------------------------------------------------

source flow/common.tcl

load_stage $build_dir/4_place.odb
set block [ord::get_db_block]

proc chain_member {chain position} {
  set stream [open $::report_dir/scan_chains.txt]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if {[lindex $line 0] eq $chain && [lindex $line 1] eq $position} {
      return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [lindex $line 2]]]
    }
  }
  error "no flop at position $position of chain $chain"
}

# The flop after position 200 takes its scan data from the flop before it
set skipped [chain_member 2 200]
set next    [chain_member 2 201]
set bypass  [[$skipped findITerm SCD] getNet]
[$skipped findITerm SCD] disconnect
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $bypass

[[chain_member 4 10] findITerm SCE] disconnect

write_db $::env(FLOW_CASE_OUT)
