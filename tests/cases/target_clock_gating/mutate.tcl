# ----------------------------------------------------------------
# mutate.tcl  -  clock gates bypassed
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]

set source_db [flow_setting TARGET_ODB $build_dir/7_final.odb]
set output_db $::env(TARGET_CASE_ODB)

load_stage $source_db
set block [ord::get_db_block]

# Every load of a gate's output moved onto the gate's clock input
set bypassed 0
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  foreach load [[$gclk getNet] getITerms] {
    if {$load ne $gclk} {
      $load disconnect
      $load connect $clock_net
    }
  }
  incr bypassed
}

write_db $output_db
puts "mutate: $bypassed clock gates bypassed"
