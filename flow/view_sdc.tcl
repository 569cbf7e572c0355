# ----------------------------------------------------------------
# view_sdc.tcl  -  stand-alone SDC of one mode and corner
# ----------------------------------------------------------------

source [file join [file dirname [info script]] views_common.tcl]

set mode      [flow_setting FLOW_VIEW_MODE func]
set corner    [flow_setting FLOW_VIEW_CORNER slow]
set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
set mode_sdc  $root_dir/constraints/bbrx_$mode.sdc
set view_sdc  $views_dir/bbrx_${mode}_$corner.sdc
set slacks    $views_dir/sdc/bbrx_${mode}_$corner.slack
file mkdir $views_dir/sdc

load_corner $build_dir/7_final.odb $corner
read_spef $build_dir/7_final_$corner.spef
set ::clock_tree_built 1
read_sdc $mode_sdc

write_sdc -no_timestamp -digits 4 $views_dir/sdc/bbrx_${mode}_$corner.written.sdc

# ----------------------------------------------------------------
# Port delays as numbers
# ----------------------------------------------------------------

# write_sdc keeps each port delay's -reference_pin, a register clock pin inside
# the block. OpenSTA counts such a delay from the clock's arrival at that pin,
# late for -max and early for -min, for inputs and outputs alike; the arrival
# is added to an input delay and taken off an output delay, so the numbers
# hold from the clock port's edge and need no pin inside the block.
proc resolved_delay {command value min_max pin_name} {
  set pin [get_pins $pin_name]
  set arrival [get_property $pin arrival_${min_max}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at the reference pin $pin_name"
  }
  if {$command eq "set_input_delay"} {
    return [format %.4f [expr {$value + $arrival}]]
  }
  return [format %.4f [expr {$value - $arrival}]]
}

set stream [open $views_dir/sdc/bbrx_${mode}_$corner.written.sdc]
set written [split [read $stream] "\n"]
close $stream

set lines [list "# bbrx $mode mode at the $corner corner, port delays resolved for the routed clock tree"]
set resolved 0
foreach line $written {
  set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
  if {![regexp $pattern $line -> command value before pin_name after]} {
    if {[string match "*-reference_pin*" $line]} {
      error "unparsed reference pin in: $line"
    }
    lappend lines $line
    continue
  }
  set sides {}
  foreach side {min max} {
    if {[regexp -- "-$side\\M" $before]} {
      lappend sides $side
    }
  }
  if {[llength $sides] == 0} {
    foreach side {min max} {
      lappend lines "$command [resolved_delay $command $value $side $pin_name] $before -$side$after"
    }
  } else {
    lappend lines "$command [resolved_delay $command $value [lindex $sides 0] $pin_name] $before$after"
  }
  incr resolved
}
if {$resolved == 0} {
  error "no port delay with a reference pin in the written SDC: was the tree built?"
}

set stream [open $view_sdc.tmp w]
puts -nonewline $stream [join $lines "\n"]
close $stream

# ----------------------------------------------------------------
# Slacks of the original constraints
# ----------------------------------------------------------------

# The re-read check compares the stand-alone SDC against these
set stream [open $slacks w]
foreach {key value} [sdc_slacks] {
  puts $stream [list $key $value]
}
close $stream

# ----------------------------------------------------------------
# Input slews under the port driver
# ----------------------------------------------------------------

# The timing model is written without the driver and takes these as input
# transitions (view_liberty.tcl)
if {$mode eq "func"} {
  set stream [open $views_dir/sdc/bbrx_func_$corner.slews w]
  foreach port [get_ports -filter "direction == input" *] {
    set pin [sta::find_pin [get_name $port]]
    puts $stream [list [get_name $port] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
  close $stream
}

file rename -force $view_sdc.tmp $view_sdc
puts "view_sdc: $view_sdc, $resolved port delays resolved, slacks in $slacks"
