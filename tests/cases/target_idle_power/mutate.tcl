# ----------------------------------------------------------------
# mutate.tcl  -  netlist with the core_clk trunk gates held open
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]

set source_db      [flow_setting TARGET_ODB $build_dir/7_final.odb]
set output_netlist $::env(TARGET_CASE_NETLIST)
set output_spef    $::env(TARGET_CASE_SPEF)
set gate_master    sg13g2_slgcp_1
set trunk_pattern  {^u_[a-z]+_gate[./]u_gate$}

load_stage $source_db
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------
# Enable of each core_clk trunk gate tied high
# ----------------------------------------------------------------

# The front-end gate stays as it is: held open it moves the first chip word of
# a slot, the workload then fails its alignment check and no power is measured
proc on_core_clock {inst} {
  foreach pin_clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    if {[get_name $pin_clock] eq "core_clk"} {
      return 1
    }
  }
  return 0
}

set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master || ![regexp $trunk_pattern [$inst getName]]} {
    continue
  }
  if {![on_core_clock $inst]} {
    continue
  }
  set index [llength $held]
  set tie [odb::dbInst_create $block $tie_master open_gate_tie$index]
  set location [$inst getLocation]
  $tie setLocation [lindex $location 0] [lindex $location 1]
  $tie setPlacementStatus PLACED
  set high [odb::dbNet_create $block open_gate_high$index]
  [$tie findITerm L_HI] connect $high
  set enable [$inst findITerm GATE]
  $enable disconnect
  $enable connect $high
  lappend held [$inst getName]
}
if {[llength $held] != 4} {
  error "found [llength $held] core_clk trunk gates ([join $held {, }]), expected 4"
}

# ----------------------------------------------------------------
# Netlist and parasitics of the copy
# ----------------------------------------------------------------

write_verilog $output_netlist

# The tie nets have no extracted parasitics, so the copy gets estimated ones throughout
set_flow_parasitics
estimate_parasitics -placement -spef_file $output_spef
puts "mutate: [join $held {, }] held open"
