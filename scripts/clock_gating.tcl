# ----------------------------------------------------------------
# clock_gating.tcl  -  flip-flops behind a clock gate
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] target_common.tcl]

set name      clock_gating
set limit     "every trunk gate drives flops"
set odb_file  [flow_setting TARGET_ODB $build_dir/7_final.odb]

require_file $name $limit $odb_file
if {[catch {load_stage $odb_file} message]} {
  target_error $name $limit "reading $odb_file: $message"
}
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Clock path of each flip-flop
# ----------------------------------------------------------------

# From each register's clock pin back to the port: through buffers and
# inverters, and through a gate's GCLK to its CLK. Every gate on the way is
# recorded, so a register behind a local gate under a trunk gate counts for
# both. Any other driver stops the measurement.
proc clock_gates_of {iterm} {
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      error "[iterm_name $iterm]: clock pin on no net"
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gates]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      error "[iterm_name $iterm]: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    switch [clock_cell_kind [$inst getMaster]] {
      buffer - inverter {
        set input ""
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            set input $pin
          }
        }
        set net [$input getNet]
      }
      gate {
        lappend gates [$inst getName]
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        error "[iterm_name $iterm]: clock passes [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  error "[iterm_name $iterm]: no clock port within 100 cells"
}

set flops 0
set gated 0
set per_clock [dict create]
set under_gate [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [clock_cell_kind $master] ne "sink"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    target_error $name $limit "register [$inst getName] has no CLK pin"
  }
  if {[catch {clock_gates_of $clock_pin} trace]} {
    target_error $name $limit $trace
  }
  lassign $trace port gates
  incr flops
  dict incr per_clock "$port flops"
  if {[llength $gates] > 0} {
    incr gated
    dict incr per_clock "$port gated"
  }
  foreach gate $gates {
    dict incr under_gate $gate
  }
}
if {$flops == 0} {
  target_error $name $limit "no flip-flop in $odb_file"
}

# ----------------------------------------------------------------
# Trunk gates
# ----------------------------------------------------------------

set empty {}
foreach {role clock pattern} $trunk_gates {
  set count 0
  foreach gate [dict keys $under_gate] {
    if {[regexp $pattern $gate]} {
      incr count [dict get $under_gate $gate]
    }
  }
  lappend trunk_counts "$role $count"
  if {$count == 0} {
    lappend empty $role
  }
}

set clocks {}
foreach port $clock_ports {
  set total [expr {[dict exists $per_clock "$port flops"] ? [dict get $per_clock "$port flops"] : 0}]
  set behind [expr {[dict exists $per_clock "$port gated"] ? [dict get $per_clock "$port gated"] : 0}]
  lappend clocks "$port $behind of $total"
}
set figure [format "%.1f%%" [expr {100.0 * $gated / $flops}]]
set detail [format "%d of %d flip-flops behind a gate; by clock %s; under trunk gates %s; %s" \
  $gated $flops [join $clocks ", "] [join $trunk_counts ", "] [file tail $odb_file]]
if {[llength $empty] > 0} {
  append detail "; no flip-flop under [join $empty {, }]"
}
target_result $name $figure $limit [expr {[llength $empty] == 0}] $detail
