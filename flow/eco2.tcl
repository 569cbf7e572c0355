# ----------------------------------------------------------------
# eco2.tcl  -  release 1.4 change in metal on release 1.3
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl
source $flow_dir/spare_eco.tcl

set eco_tag     eco2
set start_db    [flow_setting ECO2_START_DB   $root_dir/build/lp/flow/7_final.odb]
set start_spef  [flow_setting ECO2_START_SPEF $root_dir/build/lp/flow/7_final]
set digest_file $root_dir/eco/release_1v3.sha256

# ----------------------------------------------------------------
# Released database
# ----------------------------------------------------------------

# The database that runs 022 to 024 signed off
open_released $start_db $start_spef $digest_file 1.3

# ----------------------------------------------------------------
# The change
# ----------------------------------------------------------------

# Each gate takes a spare of its kind. An input names the pin that drives
# its net in the 1.3 netlist, or another gate of the change; the loads are
# pins of the 1.3 netlist that move to the gate's output.
#
# The commit condition gains the CRC result: the buffer owner's two commit
# gates take strobe AND CRC good. Buffer 1's gate hangs on a hold buffer
# that also starts the hold chain into the next register's scan input, so
# that gate pin moves and the buffer stays on the strobe. The sequence
# count's enable, the select of its increment multiplexers, takes CRC good
# in place of frame done while a commit is offered. ID bit 8 gains the ID
# read select, which already drives the other ID bits, through a NAND into
# the bit's read multiplexer.
set change {
  commit_nand nand {A {pin u_deframer.commit_valid_reg/Q} B {pin u_deframer.frame_crc_good_reg/Q}}
              {}
  commit_good inv  {A {gate commit_nand}}
              {_40904_/B hold12316/A}
  sequence    mux  {S {pin u_deframer.commit_valid_reg/Q} A0 {pin u_deframer.frame_done_reg/Q} A1 {pin u_deframer.frame_crc_good_reg/Q}}
              {_42053_/S _42441_/S _42442_/S _42443_/B}
  id_nand     nand {A {pin _35124_/Y} B {pin _34851_/Y}}
              {}
  id_select   inv  {A {gate id_nand}}
              {_35125_/B1}
}

# The CRC-good read terms of BUF0_STATUS and BUF1_STATUS take a logic 1
set tied_high {_35230_/A2 _35225_/B1}

# The cells that the change relies on, as synthesis and repair left them
set expected {
  _40904_   sg13g2_nand3_1    hold12316 sg13g2_buf_1
  _42053_   sg13g2_mux2_1     _42441_   sg13g2_mux2_1     _42442_ sg13g2_mux2_1   _42443_ sg13g2_xor2_1
  _35124_   sg13g2_o21ai_1    _34851_   sg13g2_nand2_1    _35125_ sg13g2_o21ai_1
  _35225_   sg13g2_a22oi_1    _35230_   sg13g2_a22oi_1
}
dict for {name master} $expected {
  if {[[[find_inst $name] getMaster] getName] ne $master} {
    eco_fail "$name is not a $master in the start database"
  }
}
foreach {pin net_name} {
  _40904_/B   net11877       hold12316/A commit_valid   _42053_/S frame_done   _42441_/S frame_done
  _42442_/S   frame_done     _42443_/B   frame_done     _34851_/Y _11873_       _35125_/B1 _12098_
  _35230_/A2  {u_register_file.descriptor_crc_good[0]}   _35225_/B1 {u_register_file.descriptor_crc_good[1]}
} {
  if {[[pin_net $pin] getName] ne [string map {[ \\[ ] \\]} $net_name]} {
    eco_fail "$pin is not on $net_name in the start database"
  }
}

# ----------------------------------------------------------------
# Spares and connections
# ----------------------------------------------------------------

set spares [find_spares {nand inv mux}]
set joined [joined_groups $change {}]
set chosen [choose_spares $change $spares $joined]

set rule_spacing [relax_rule_spacing]
global_route -start_incremental
connect_change $change $chosen {}

# A logic 1 from the nearest tie-high cell that has room under the fanout
# limit, reset ties of registers without a reset among them
set tie_added [dict create]
set tie_rows  {}
foreach pin_path $tied_high {
  set iterm [find_iterm $pin_path]
  set best {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
      continue
    }
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set extra [expr {[dict exists $tie_added [$net getName]] ? [dict get $tie_added [$net getName]] : 0}]
    if {[load_count $net] + $extra >= 8} {
      continue
    }
    set length [distance $inst $iterm]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $inst $net]
    }
  }
  if {$best eq ""} {
    eco_fail "no tie-high cell with room for $pin_path"
  }
  lassign $best length tie net
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  dict incr tie_added [$net getName]
  lappend tie_rows [format "  %-14s %-52s %6.1f um" $pin_path [$tie getName] $length]
}

# ----------------------------------------------------------------
# Checks and route
# ----------------------------------------------------------------

check_touched_nets
check_scan_inputs $change
set route [route_touched $rule_spacing]
check_frozen_cells

write_db $build_dir/6_eco.odb.tmp

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

report_spares_used $change $chosen $joined

append_report "\npins tied high, by the tie cell that drives them"
foreach row $tie_rows {
  append_report $row
}

report_spares_left
report_route $route
close_stage
