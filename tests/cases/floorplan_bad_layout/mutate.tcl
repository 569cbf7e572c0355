# ----------------------------------------------------------------
# mutate.tcl  -  placed design with floorplan and scan faults
# ----------------------------------------------------------------

source flow/common.tcl

load_stage $build_dir/4_place.odb
set block [ord::get_db_block]
set roles [find_macro_roles]

# Packet buffer 0 mirrored, bank 1 low turned to face north
foreach {role orient} {packet_buffer0 MX bank1_low MX} {
  set inst [dict get $roles $role]
  set box  [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus FIRM
}

# A converter pin on the east edge
foreach bterm [$block getBTerms] {
  if {[string match adc_data* [$bterm getName]]} {
    break
  }
}
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die   [$block getDieArea]
set width [expr {[$box xMax] - [$box xMin]}]
set y1    [$box yMin]
set y2    [$box yMax]
odb::dbBPin_destroy $bpin
set bpin  [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y1 [$die xMax] $y2
$bpin setPlacementStatus FIRM

# Soft blockages gone
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# A cell 5 um from bank 0's low SRAM
set sram [[dict get $roles bank0_low] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
    $inst setLocation [expr {[$sram xMax] + [dbu 5.0]}] [$sram yMin]
    break
  }
}

# A scan flop back to its plain twin, on the same nets
set plain [[ord::get_db] findMaster sg13g2_dfrbpq_1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    break
  }
}
set name [$inst getName]
set location [$inst getLocation]
set nets [dict create]
foreach pin {D CLK RESET_B Q} {
  dict set nets $pin [[$inst findITerm $pin] getNet]
}
odb::dbInst_destroy $inst
set inst [odb::dbInst_create $block $plain $name]
dict for {pin net} $nets {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}
$inst setLocation {*}$location
$inst setPlacementStatus PLACED

write_db $::env(FLOW_CASE_OUT)
