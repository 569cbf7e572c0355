# ----------------------------------------------------------------
# views_common.tcl  -  corners and slack lists of the hand-off views
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Typical corner, for the hand-off views and idle power
set typ_libs    [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $sram_dir/lib/${single_port_master}_typ_1p20V_25C.lib \
                      $sram_dir/lib/${two_port_master}_typ_1p20V_25C.lib]

proc corner_libs {corner} {
  switch $corner {
    slow    { return $::slow_libs }
    typ     { return $::typ_libs }
    fast    { return $::fast_libs }
    default { error "no libraries for corner $corner (slow, typ or fast)" }
  }
}

# One corner alone in the session, as sign-off reads it
proc load_corner {odb_file corner} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $odb_file
}

# Worst setup and hold slack of each path group and of each port, in ns, as a
# flat list of keys and values; "none" where nothing is timed
proc sdc_slacks {} {
  set figures {}
  foreach group [lsort [sta::path_group_names]] {
    foreach {side delay} {setup max hold min} {
      set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
      set value none
      if {[llength $worst]} {
        set value [format %.4f [get_property [lindex $worst 0] slack]]
      }
      lappend figures "$side:group:$group" $value
    }
  }
  foreach port [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [get_ports *]] {
    foreach {side delay} {setup max hold min} {
      set slack [get_property $port slack_$delay]
      set value none
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set value [format %.4f $slack]
      }
      lappend figures "$side:port:[get_name $port]" $value
    }
  }
  return $figures
}
