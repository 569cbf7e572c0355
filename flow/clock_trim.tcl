# ----------------------------------------------------------------
# clock_trim.tcl  -  root buffers and surplus delay buffers out
# ----------------------------------------------------------------

# Sourced by cts.tcl once the tree is built and the SDC is read again.
# The tree builder buffers each port net although the port only drives the
# trunk gates and the ungated buffer beside it, and its latency balancing
# pads gated branches past the deepest unpadded branch. Both cost insertion
# delay against the 2.7 ns cap and buy no skew.

set trim_block [ord::get_db_block]

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A buffer leaves the tree: its loads move to its input net
proc trim_remove_buffer {inst} {
  set input  [$inst findITerm A]
  set output [$inst findITerm X]
  set upper  [$input getNet]
  set lower  [$output getNet]
  if {[llength [$lower getBTerms]] > 0} {
    error "clock_trim: [$inst getName] drives a port"
  }
  foreach iterm [$lower getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $upper
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $lower
}

# ----------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------

set trim_root_removed 0
set trim_gated_clocks [lsort -unique [lmap {role clock pattern} $trunk_gates {set clock}]]
foreach clock $trim_gated_clocks {
  set port_net [[$trim_block findBTerm $clock] getNet]
  set changed 1
  while {$changed} {
    set changed 0
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [clock_cell_kind [$inst getMaster]] eq "buffer" \
            && [string match clkbuf_* [$inst getName]]} {
        trim_remove_buffer $inst
        incr trim_root_removed
        set changed 1
        break
      }
    }
  }
  set loads [expr {[llength [$port_net getITerms]]}]
  if {$loads > $clock_fanout_limit} {
    error "clock_trim: $clock drives $loads pins once its root buffers are out"
  }
  puts "clock_trim: $clock port drives $loads pins directly"
}
puts "clock_trim: $trim_root_removed root buffers removed"

# ----------------------------------------------------------------
# Gates below the trunks
# ----------------------------------------------------------------

# The tree builder roots a gated net's tree at the middle of its sinks, so a
# gate of drive 1 left at its old place drives a long wire to that root. Each
# such gate moves beside the root buffer, and the strong buffer above it
# drives the long wire instead.
set trunk_gate_names {}
foreach {role clock pattern} $trunk_gates {
  foreach inst [$trim_block getInsts] {
    if {[clock_cell_kind [$inst getMaster]] eq "gate" && [regexp $pattern [$inst getName]]} {
      lappend trunk_gate_names [$inst getName]
    }
  }
}
set trim_gates_moved 0
foreach inst [$trim_block getInsts] {
  if {[clock_cell_kind [$inst getMaster]] ne "gate" || [$inst getName] in $trunk_gate_names} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [clock_cell_kind [[lindex $loads 0] getMaster]] ne "buffer"} {
    continue
  }
  lassign [[lindex $loads 0] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr trim_gates_moved
}
puts "clock_trim: $trim_gates_moved gates moved beside the root of their tree"

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# ----------------------------------------------------------------
# Surplus delay buffers
# ----------------------------------------------------------------

# Each sink's clock path is walked back to the port. The latest arrival
# among sinks with no delay buffer above them is the target, and each chain
# of delay buffers loses those that put its latest sink past the target.
proc trim_sink_paths {clock} {
  set paths {}
  foreach pin [dict get [clock_network $clock] sinks] {
    set inst  [$pin getInst]
    set chain {}
    set net   [$pin getNet]
    while {$net ne "NULL"} {
      set driver [trim_driver $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      if {[string match delaybuf_* [$cell getName]]} {
        lappend chain $cell
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    set name    "[$inst getName]/[[$pin getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    lappend paths [list $arrival $chain]
  }
  return $paths
}

# Removing a buffer changes its neighbours' loads, so the trim runs again on
# fresh arrivals until a pass removes nothing
set trim_delay_removed 0
for {set pass 1} {$pass <= 4} {incr pass} {
set pass_removed 0
foreach clock $clock_ports {
  estimate_parasitics -placement
  set paths  [trim_sink_paths $clock]
  set target 0.0
  foreach path $paths {
    lassign $path arrival chain
    if {[llength $chain] == 0 && $arrival > $target} {
      set target $arrival
    }
  }
  if {$target == 0.0} {
    puts "clock_trim: $clock has no unpadded sink, nothing trimmed"
    continue
  }

  # Sinks below each delay buffer, and the buffer's own delay
  set below [dict create]
  set index 0
  foreach path $paths {
    foreach cell [lindex $path 1] {
      dict lappend below [$cell getName] $index
    }
    incr index
  }
  set order {}
  dict for {key members} $below {
    set input  [get_property [get_pins $key/A] arrival_max_rise]
    set output [get_property [get_pins $key/X] arrival_max_rise]
    lappend order [list $key $input [expr {$output - $input}]]
  }

  # From the root down, a buffer goes while the latest sink below it ends
  # nearer the target without it; the sinks below it then arrive that much sooner
  set saved   [lrepeat [llength $paths] 0.0]
  set removed {}
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry key input delay
    set latest 0.0
    foreach member [dict get $below $key] {
      set arrival [expr {[lindex $paths $member 0] - [lindex $saved $member]}]
      if {$arrival > $latest} {
        set latest $arrival
      }
    }
    if {$latest - $target >= $delay / 2} {
      lappend removed $key
      foreach member [dict get $below $key] {
        lset saved $member [expr {[lindex $saved $member] + $delay}]
      }
    }
  }
  foreach key $removed {
    trim_remove_buffer [$trim_block findInst $key]
  }
  incr pass_removed [llength $removed]
  puts [format "clock_trim: pass %d %s target %.3f ns, %d delay buffers removed" $pass $clock $target [llength $removed]]
}
incr trim_delay_removed $pass_removed
if {$pass_removed == 0} {
  break
}
}
puts "clock_trim: $trim_delay_removed delay buffers removed"
