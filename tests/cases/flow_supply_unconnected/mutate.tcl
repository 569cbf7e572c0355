# ----------------------------------------------------------------
# mutate.tcl  -  a lost supply connection, rails and an SRAM cut off
# ----------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set roles [find_macro_roles]

# One cell's VDD pin off its net, as if global_connect had missed it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}

proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

# VDD rails of the south 50 um without their stacks to TopMetal1
set south   [expr {[$core yMin] + [dbu 50.0]}]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box yMax] <= $south && [via_bottom $box] eq "Metal1"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "no VDD rail via in the south 50 um"
}
puts "removed $removed VDD rail vias"

# Bank 0's low SRAM without its VSS vias
set sram    [[dict get $roles bank0_low] getBBox]
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box xMin] >= [$sram xMin] && [$box xMax] <= [$sram xMax] \
          && [$box yMin] >= [$sram yMin] && [$box yMax] <= [$sram yMax]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "no VSS via over bank 0's low SRAM"
}
puts "removed $removed VSS vias over [[dict get $roles bank0_low] getName]"
