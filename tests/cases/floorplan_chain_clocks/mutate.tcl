# ----------------------------------------------------------------
# mutate.tcl  -  a flop of core chain 1 clocked by adc_clk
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

set flop  [chain_member 1 100]
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm adc_clk] getNet]

write_db $::env(FLOW_CASE_OUT)
