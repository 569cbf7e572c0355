# ----------------------------------------------------------------
# lp_floorplan.tcl  -  floorplan with release 1.1's SRAM places
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Release 1.3 keeps release 1.1's SRAM places, so that the chip's floorplan
# and abstract stay as they are. macros.tcl derives the banks' height from
# the cell area, which 1.1's synthesis moves by 0.03%, and that alone puts
# bank 1 0.35 um lower and shifts the grid's vias over it. Each SRAM is
# therefore placed at 1.1's origin; halos, rows and channels follow from
# the placed SRAMs as in macros.tcl.

# Lower left corner in um and orientation, by role, as in 1.1's final database
set sram_places {
  packet_buffer0    9.600  1042.390  R0
  packet_buffer1  825.490  1042.390  R0
  bank0_low       493.920    11.340  MX
  bank0_high      950.560    11.340  MX
  bank1_low       493.920   607.805  R0
  bank1_high      950.560   607.805  R0
}

rename place_macro place_macro_computed

proc place_macro {args} {
  set flags   [lsearch -all -inline -exact $args -exact]
  set options [lsearch -all -inline -not -exact $args -exact]
  set name    [dict get $options -macro_name]
  foreach {role inst} [find_macro_roles] {
    if {[$inst getName] ne $name} {
      continue
    }
    foreach {place_role x y orient} $::sram_places {
      if {$place_role eq $role} {
        dict set options -location [list $x $y]
        dict set options -orientation $orient
        puts [format "lp_floorplan: %-15s at %.3f %.3f %s" $role $x $y $orient]
        return [place_macro_computed {*}$options {*}$flags]
      }
    }
  }
  error "lp_floorplan: no place for $name"
}

source $flow_dir/floorplan.tcl
