# ----------------------------------------------------------------
# ir_drop.tcl  -  static IR drop estimate of the placed design
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Power at the typical corner, as the sign-off power check takes it
set typical_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $sram_dir/lib/${single_port_master}_typ_1p20V_25C.lib \
                       $sram_dir/lib/${two_port_master}_typ_1p20V_25C.lib]
set supply_volts 1.20

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $build_dir/4_place.odb
read_sdc $sdc_file

set_flow_parasitics
estimate_parasitics -placement

# ----------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------

# No workload yet: every input toggles in a fifth of its clock's cycles and
# the tool carries that through the logic. The clock tree is not built, so its
# power is missing.
set_power_activity -input -activity 0.2

set report $report_dir/ir_drop.rpt
tee -file $report {report_power}

# ----------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------

source $flow_dir/feeds.tcl

set feeds [dict create]
foreach net {VSS VDD} {
  set volts  [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set points [supply_feed_points $net]
  set file   $report_dir/ir_feeds_$net.csv
  set stream [open $file w]
  foreach point $points {
    puts $stream [format "%.3f,%.3f,%.2f,%.2f" {*}$point $chip_width $volts]
  }
  close $stream
  set count [llength $points]
  dict set feeds $net $file
  puts "ir_drop: $net fed at $count points"
}

# ----------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
  tee -quiet -variable result [list analyze_power_grid -net $net -vsrc [dict get $feeds $net] \
    -voltage_file $report_dir/ir_drop_$net.csv -error_file $report_dir/ir_drop_$net.errors]
  set stream [open $report a]
  puts $stream $result
  close $stream
  if {![regexp {Worstcase IR drop: *(\S+) V} $result -> drop]} {
    error "no worst-case drop in the analysis of $net"
  }
  puts [format "ir_drop: %s worst static drop %.2f mV, %.3f%% of %.2f V (the specification allows 2%%)" \
    $net [expr {1000 * abs($drop)}] [expr {100 * abs($drop) / $supply_volts}] $supply_volts]
}
