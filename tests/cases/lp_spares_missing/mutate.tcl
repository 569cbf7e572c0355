# ----------------------------------------------------------------
# mutate.tcl  -  every spare cell removed, chains closed
# ----------------------------------------------------------------

source flow/common.tcl

load_stage $build_dir/4_place.odb
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_[a-z]+\d+$} [$inst getName]]} {
    lappend spares $inst
  }
}

# A spare flop's chain successor takes the spare's own scan data net
set bypassed 0
foreach inst $spares {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} {
    continue
  }
  set previous [$scan_data getNet]
  set output   [[$inst findITerm Q] getNet]
  $scan_data disconnect
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
  }
  incr bypassed
}

# Cells, then the tie and chain nets left without a pin
set nets {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "mutate: [llength $spares] spare cells removed, $bypassed of them spare flops taken out of their chains"

write_db $::env(FLOW_CASE_OUT)
