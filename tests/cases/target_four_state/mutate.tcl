# ----------------------------------------------------------------
# mutate.tcl  -  netlist with the mac_tvalid register's reset cut
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]

set source_netlist [flow_setting TARGET_NETLIST $build_dir/7_final.v]
set output_netlist $::env(TARGET_CASE_NETLIST)
set output_port    mac_tvalid

read_libraries
read_verilog $source_netlist
link_design $top_module
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Nearest register with a reset in the port's fan-in
# ----------------------------------------------------------------

# The MAC stream clock is gated off after reset, so that register keeps
# whatever the cut reset leaves it
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set register NULL
set queue [list [[$block findBTerm $output_port] getNet]]
set visited {}
while {[llength $queue] > 0 && $register eq "NULL"} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[lsearch -exact $visited [$inst getName]] >= 0} {
    continue
  }
  lappend visited [$inst getName]
  if {[$inst findITerm RESET_B] ne "NULL"} {
    set register $inst
    break
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
if {$register eq "NULL"} {
  error "no register with a reset drives $output_port"
}

# ----------------------------------------------------------------
# Reset pin tied high in a copy of the netlist text
# ----------------------------------------------------------------

# The text is edited rather than written again, so the copy differs from the
# netlist in that one pin alone
set instance [string map {\\ ""} [$register getName]]
set stream [open $source_netlist]
set text [read $stream]
close $stream

set start [string first " \\$instance " $text]
if {$start < 0} {
  set start [string first " $instance " $text]
}
set end [string first ";" $text $start]
if {$start < 0 || $end < 0} {
  error "$instance not found in $source_netlist"
}
set statement [string range $text $start $end]
if {[regsub {\.RESET_B\s*\([^)]*\)} $statement {.RESET_B(1'b1)} cut] != 1} {
  error "no RESET_B connection in the statement of $instance"
}
set text [string replace $text $start $end $cut]

set stream [open $output_netlist w]
puts -nonewline $stream $text
close $stream
puts "mutate: reset of $instance ([[$register getMaster] getName]) driving $output_port tied high"
