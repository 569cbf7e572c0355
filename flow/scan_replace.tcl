# ----------------------------------------------------------------
# scan_replace.tcl  -  swap every flip-flop for its scan twin
# ----------------------------------------------------------------

# On this kit scan_replace crashes once the power grid exists, so it runs in the floorplan stage
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# ----------------------------------------------------------------
# Clock gates from synthesis open in shift
# ----------------------------------------------------------------

# Synthesis ties the test enable of the gates it infers low; scan_en takes it over
set block        [ord::get_db_block]
set scan_enable  [[$block findBTerm scan_en] getNet]
set joined       0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {$test_enable eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
puts "scan_replace: $joined clock gates joined to scan_en"

# ----------------------------------------------------------------
# Every flip-flop a scan type, every type approved
# ----------------------------------------------------------------

set flop_types  [flop_masters]
set plain_flops 0
set scan_flops  0
set scan_types  [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $flop_types $master] < 0} {
    continue
  }
  if {[is_scan_master $master]} {
    incr scan_flops
    dict incr scan_types $master
  } else {
    incr plain_flops
    puts "no scan twin: [$inst getName] ($master)"
  }
}

foreach master [dict keys $scan_types] {
  if {[get_property [lindex [get_lib_cells */$master] 0] dont_use]} {
    error "scan_replace chose $master, which is not on the approved list"
  }
}

puts [format "scan flops %d  %s" $scan_flops $scan_types]
if {$plain_flops > 0} {
  error "$plain_flops flip-flops were left without a scan twin"
}
