# ----------------------------------------------------------------
# eco2_hold.tcl  -  hold and setup at one corner, before and after
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner a session, as sign-off times them
set corner   [flow_setting ECO2_HOLD_CORNER {}]
set database [flow_setting ECO2_HOLD_DB     {}]
set spef     [flow_setting ECO2_HOLD_SPEF   {}]
set out      [flow_setting ECO2_HOLD_OUT    {}]

set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram_dir/lib/${single_port_master}_slow_1p08V_125C.lib \
             $sram_dir/lib/${two_port_master}_slow_1p08V_125C.lib] \
  typ  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $sram_dir/lib/${single_port_master}_typ_1p20V_25C.lib \
             $sram_dir/lib/${two_port_master}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram_dir/lib/${single_port_master}_fast_1p32V_m55C.lib \
             $sram_dir/lib/${two_port_master}_fast_1p32V_m55C.lib]]
if {![dict exists $corner_libs $corner]} {
  error "eco2_hold: corner '$corner' is not slow, typ or fast"
}
foreach file_name [list $database $spef] {
  if {![file exists $file_name]} {
    error "eco2_hold: $file_name is missing"
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $database
read_built_sdc
set_case_analysis 0 [get_ports scan_en]
read_spef $spef

# ----------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------

file mkdir [file dirname $out]
tee -file $out          [list sta::report_line "corner $corner, $database, $spef, func mode"]
tee -file $out -append  {report_worst_slack -max -digits 3}
tee -file $out -append  {report_worst_slack -min -digits 3}
tee -file $out -append  {report_tns -min -digits 3}

# The eight worst hold endpoints, one path each
tee -file $out -append  {report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -sort_by_slack -format end -digits 3}

# ----------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------

# Hold and setup through each net that the change made or moved
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {[string match "eco2_*" [$net getName]]} {
    lappend nets [$net getName]
  }
}
foreach name {commit_valid commit_crc_good frame_done _11873_ _12098_} {
  if {[$block findNet $name] ne "NULL"} {
    lappend nets $name
  }
}
foreach name $nets {
  set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] == 0} {
    error "eco2_hold: net $name has no driver pin"
  }
  tee -file $out -append [list sta::report_line "paths through net $name"]
  tee -file $out -append [list report_checks -through $driver -path_delay min -format end -digits 3]
  tee -file $out -append [list report_checks -through $driver -path_delay max -format end -digits 3]
}
