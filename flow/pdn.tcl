# ----------------------------------------------------------------
# pdn.tcl  -  rails, Metal5 and TopMetal1 straps, SRAM grids
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/2_floorplan.odb

# ----------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------

# TopMetal1 straps are the block's supply pins; TopMetal2 is left to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Metal5 straps in the core would run along the rails and block their via stacks to
# TopMetal1 (pdngen could not repair the rails beside them), so Metal5 straps sit over the SRAMs only
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! run upright on Metal4; Metal5 straps cross them
define_pdn_grid -name sram -macro -cells [list $single_port_master $two_port_master] \
  -voltage_domains CORE -grid_over_boundary -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 24.00 -offset 6.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# Standard cells are placed later, and checked again there
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/3_pdn_$net.rpt
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

write_db $build_dir/3_pdn.odb.tmp
file rename -force $build_dir/3_pdn.odb.tmp $build_dir/3_pdn.odb
