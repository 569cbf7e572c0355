# ----------------------------------------------------------------
# eco3.tcl  -  release 1.5 change in metal on release 1.4
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl
source $flow_dir/spare_eco.tcl

set eco_tag     eco3
set start_db    [flow_setting ECO3_START_DB   $root_dir/build/eco2/flow/7_final.odb]
set start_spef  [flow_setting ECO3_START_SPEF $root_dir/build/eco2/flow/7_final]
set digest_file $root_dir/eco/release_1v4.sha256

# ----------------------------------------------------------------
# Released database
# ----------------------------------------------------------------

# The database that runs 026 to 028 signed off
open_released $start_db $start_spef $digest_file 1.4

# ----------------------------------------------------------------
# The change
# ----------------------------------------------------------------

# Cells on a clock net after the gate: the tree's buffers and inverters
proc clock_kind {inst} {
  set kind [clock_cell_kind [$inst getMaster]]
  return [expr {$kind in {buffer inverter} ? "tree" : $kind}]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The net behind a chain of repair buffers
proc buffered_from {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[clock_cell_kind [$driver getMaster]] ne "buffer"} {
      break
    }
    set net [buffer_input $driver]
  }
  return $net
}

# The clock gate above a register, through the tree's buffers and inverters
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    switch [clock_kind $cell] {
      gate {
        return $cell
      }
      tree {
        set net [buffer_input $cell]
      }
      default {
        break
      }
    }
  }
  eco_fail "no clock gate above [$inst getName]"
}

# Registers below a clock gate, through the tree's buffers and inverters, by
# their netlist names
proc registers_below {gate} {
  set names {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$cell getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[clock_kind $cell] eq "tree"} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend names [string map {\\[ [ \\] ]} [$cell getName]]
      }
    }
  }
  return [lsort -dictionary $names]
}

# The tracking unit's current-word and previous-phases registers share one
# clock gate, whose enable is the chip strobe. The gate must clock these 80
# registers and no other, and its enable must come from the FIFO's read
# strobe register, so that the new term changes nothing else.
set word_registers {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend word_registers "u_tracking.current_word\[$bit\]_reg"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend word_registers "u_tracking.previous_phases\[$bit\]_reg"
}
set word_gate [gate_above [find_inst [lindex $word_registers 0]]]
if {[[$word_gate getMaster] getName] ne "sg13g2_slgcp_1"} {
  eco_fail "[$word_gate getName] is a [[$word_gate getMaster] getName], not sg13g2_slgcp_1"
}
set below [registers_below $word_gate]
if {$below ne [lsort -dictionary $word_registers]} {
  eco_fail "[$word_gate getName] clocks [llength $below] cells, not the 80 word registers: [lrange $below 0 5]"
}
set strobe_net [pin_net [$word_gate getName]/GATE]
if {[buffered_from $strobe_net] ne [pin_net u_stream_fifo.read_valid_reg/Q]} {
  eco_fail "[$word_gate getName]/GATE is on [$strobe_net getName], which the read strobe register does not drive"
}
if {[[[find_inst u_slot_control.track_start_reg] getMaster] getName] ni [flop_masters]} {
  eco_fail "u_slot_control.track_start_reg is not a flip-flop"
}
puts "eco3: word registers on gate [$word_gate getName], enable [$strobe_net getName]"

# Each gate takes a spare of its kind. An input names a pin whose net it
# joins in the 1.4 netlist, or another gate of the change; the loads are
# pins of the 1.4 netlist that move to the gate's output.
#
# The word registers' gate enable gains the tracking start: NOR of the read
# strobe and the start register, then an inverter into the gate.
set change [list \
  start_nor   nor [list A [list pin [$word_gate getName]/GATE] B [list pin u_slot_control.track_start_reg/Q]] \
              {} \
  word_enable inv [list A [list gate start_nor]] \
              [list [$word_gate getName]/GATE]]

# ----------------------------------------------------------------
# Spares and connections
# ----------------------------------------------------------------

# An input signal may be taken from its net or from any net behind repair
# buffers on it, since they all carry the same value, if the net is under the
# fanout limit. A long wire from a distant copy onto a spare's small input
# breaks the antenna ratio, and no diode can be added.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || [clock_cell_kind [$cell getMaster]] ne "buffer"} {
        continue
      }
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend copies [$out getNet]
        }
      }
    }
  }
  return $copies
}

set copies [dict create]
foreach {gate kind inputs loads} $change {
  dict for {pin source} $inputs {
    if {[lindex $source 0] ne "pin"} {
      continue
    }
    set nets {}
    foreach net [buffered_copies [buffered_from [pin_net [lindex $source 1]]]] {
      if {[load_count $net] < 8} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      eco_fail "no copy of [lindex $source 1]'s net has room for another load"
    }
    dict set copies "$gate $pin" $nets
  }
}

set spares [find_spares {nor inv}]
set joined [joined_groups $change $copies]
set chosen [choose_spares $change $spares $joined]

set rule_spacing [relax_rule_spacing]
global_route -start_incremental
connect_change $change $chosen $copies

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
report_spares_left
report_route $route
close_stage
