# ----------------------------------------------------------------
# view_liberty.tcl  -  early and late timing models of one mode and corner
# ----------------------------------------------------------------

source [file join [file dirname [info script]] views_common.tcl]

set mode      [flow_setting FLOW_VIEW_MODE func]
set corner    [flow_setting FLOW_VIEW_CORNER slow]
set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
set work_dir  $views_dir/liberty
set base      ${top_module}_${mode}_$corner
file mkdir $work_dir

# One corner a session: with the others loaded too, the fast corner's
# figures take the slow corner's delays and hide hold misses
load_corner $build_dir/7_final.odb $corner
read_spef $build_dir/7_final_$corner.spef

# ----------------------------------------------------------------
# Constraints without port drivers and loads
# ----------------------------------------------------------------

# The chip drives and loads the ports itself, so the constraints' driving cell
# and output load stay out of every arc. The derates stay in, since the models
# carry the block's own OCV.
set stream [open $root_dir/constraints/bbrx_$mode.sdc]
set constraints [read $stream]
close $stream
foreach command {set_driving_cell set_load} {
  set dropped [regsub -all -line "^\\s*$command\\s.*\$" $constraints "" constraints]
  if {$dropped != 1 || [string match "*$command*" $constraints]} {
    error "expected one $command line in bbrx_$mode.sdc, found $dropped"
  }
}
set derates [regexp -all -line {^set_timing_derate -(early 0\.95|late  1\.05) -(cell|net)_delay$} $constraints]
if {$derates != 4} {
  error "expected the four 5% derates of cell and net delays in bbrx_$mode.sdc, found $derates"
}
set model_sdc $work_dir/bbrx_${mode}_undriven.sdc
set stream [open $model_sdc w]
puts -nonewline $stream $constraints
close $stream

set ::clock_tree_built 1
read_sdc $model_sdc

# Paths from a port of one clock are also traced towards the other clocks,
# which share no period with it
suppress_message STA 1010

# Without its driver a port would switch in no time, and the first buffer of
# each clock tree would be timed early. Each input takes the slew that
# sg13g2_buf_4 gives it, as view_sdc.tcl records it in the functional mode;
# the port's load is the same in both modes.
set slews $views_dir/sdc/bbrx_func_$corner.slews
set stream [open $slews]
set count 0
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 3} {
    lassign $line name rise fall
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
    incr count
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in $slews: $line"
  }
}
close $stream
if {$count != [llength [all_inputs]]} {
  error "$slews gives $count input slews for [llength [all_inputs]] inputs"
}

# ----------------------------------------------------------------
# Skeleton
# ----------------------------------------------------------------

# write_timing_model gives the pins, their capacitance and the clock tree
# arcs. Its timing arcs are nominal, because it ignores the derates, and each
# output gets only its latest clock to output, so every arc below is measured
# here with the OCV in and the skeleton's arcs are replaced.
set skeleton $work_dir/$base.skeleton.lib
write_timing_model -library_name $base -cell_name $top_module $skeleton

set stream [open $skeleton]
set skeleton_lines [split [read $stream] "\n"]
close $stream

set loads {}
foreach line $skeleton_lines {
  if {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
    set loads [lmap value [split $index ","] {string trim $value}]
    break
  }
}
if {[llength $loads] < 2} {
  error "no load index in the skeleton $skeleton"
}

# ----------------------------------------------------------------
# Arcs with the block's OCV
# ----------------------------------------------------------------

# Each figure counts from the clock's rising edge at the block's clock port.
# An input's setup is its latest data delay from the port to a register less
# the early capture clock delay plus the setup time, and its hold the late
# capture clock delay plus the hold time less the earliest data delay. Under
# a maximum delay that ignores clock latency (the asynchronous resets) the
# setup figure is the data delay plus the recovery time, as the constraint
# counts it, and the arc is written as recovery.
proc input_figures {port clock} {
  set figures {}
  foreach edge {rise fall} {
    foreach delay {max min} {
      set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] \
                   -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      foreach path $paths {
        if {[$path is_unconstrained]} {
          continue
        }
        set start ""
        foreach point [get_property $path points] {
          if {[get_full_name [get_property $point pin]] eq [get_name $port]} {
            set start [get_property $point arrival]
            break
          }
        }
        if {$start eq ""} {
          error "no point at the port on a path from [get_name $port]"
        }
        # The path's own methods give seconds, its properties ns
        set data  [expr {[$path data_arrival_time] * 1e9 - $start}]
        set clock_delay [expr {[$path target_clk_delay] * 1e9}]
        set check [expr {[$path margin] * 1e9}]
        if {$delay eq "max" && [$path is_path_delay]} {
          set kind  recovery
          set value [expr {$data + $check}]
        } elseif {$delay eq "max"} {
          set kind  setup
          set value [expr {$data - $clock_delay + $check}]
        } else {
          set kind  hold
          set value [expr {$clock_delay + $check - $data}]
        }
        if {![dict exists $figures $kind $edge] || $value > [dict get $figures $kind $edge]} {
          dict set figures $kind $edge $value
        }
      }
    }
  }
  return $figures
}

# Late and early arrival and slew at an output, for the current load
proc output_figures {port clock} {
  set figures {}
  foreach edge {rise fall} {
    foreach {side delay} {late max early min} {
      set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to $port \
                   -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      foreach path $paths {
        if {[$path is_unconstrained] || [$path is_path_delay]} {
          error "path to [get_name $port] from $clock is not a clocked check"
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set slew    [get_property [sta::find_pin [get_name $port]] slew_${delay}_$edge]
        if {![dict exists $figures $side $edge] ||
            ($side eq "late" ? $arrival > [lindex [dict get $figures $side $edge] 0]
                             : $arrival < [lindex [dict get $figures $side $edge] 0])} {
          dict set figures $side $edge [list $arrival $slew]
        }
      }
    }
  }
  return $figures
}

set data_ports {}
foreach port [get_ports *] {
  if {[get_name $port] ni $clock_ports} {
    lappend data_ports $port
  }
}

set input_arcs [dict create]
foreach port $data_ports {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  foreach clock $clock_ports {
    set figures [input_figures $port $clock]
    if {[dict size $figures]} {
      dict set input_arcs [get_name $port] $clock $figures
    }
  }
}

# Clock to output at every load of the skeleton's index
set output_arcs [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  foreach port $data_ports {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    foreach clock $clock_ports {
      set figures [output_figures $port $clock]
      dict for {side edges} $figures {
        dict for {edge values} $edges {
          dict lappend output_arcs [list [get_name $port] $clock $side $edge] $values
        }
      }
    }
  }
}

# ----------------------------------------------------------------
# Liberty writer
# ----------------------------------------------------------------

proc format_values {values} {
  return [join [lmap value $values {format %.5f $value}] ","]
}

proc constraint_group {pin clock type edges} {
  set lines [list "      timing() {" "        related_pin : \"$clock\";" "        timing_type : $type;"]
  foreach edge {rise fall} {
    if {[dict exists $edges $edge]} {
      lappend lines "        ${edge}_constraint(scalar) {" \
                    "          values(\"[format %.5f [dict get $edges $edge]]\");" "        }"
    }
  }
  lappend lines "      }"
  return $lines
}

proc output_group {pin clock side} {
  set index [join $::loads ", "]
  set lines [list "      timing() {" "        related_pin : \"$clock\";" "        timing_type : rising_edge;"]
  set found 0
  foreach edge {rise fall} {
    set key [list $pin $clock $side $edge]
    if {![dict exists $::output_arcs $key]} {
      continue
    }
    set points [dict get $::output_arcs $key]
    if {[llength $points] != [llength $::loads]} {
      error "$pin from $clock: $side $edge arrivals at [llength $points] of [llength $::loads] loads"
    }
    foreach {table column} [list cell_$edge 0 ${edge}_transition 1] {
      lappend lines "        $table\(template_1) {" "          index_1(\"$index\");" \
                    "          values(\"[format_values [lmap point $points {lindex $point $column}]]\");" "        }"
    }
    incr found
  }
  lappend lines "      }"
  return [expr {$found ? $lines : {}}]
}

proc has_output {pin clock} {
  foreach key [dict keys $::output_arcs] {
    if {[lindex $key 0] eq $pin && ($clock eq "*" || [lindex $key 1] eq $clock)} {
      return 1
    }
  }
  return 0
}

# Arcs of one pin in the early or late model
proc pin_groups {pin side} {
  set lines {}
  if {[dict exists $::input_arcs $pin]} {
    dict for {clock figures} [dict get $::input_arcs $pin] {
      foreach {kind type} {setup setup_rising hold hold_rising recovery recovery_rising} {
        if {[dict exists $figures $kind]} {
          lappend lines {*}[constraint_group $pin $clock $type [dict get $figures $kind]]
          dict incr ::arc_count $kind
        }
      }
    }
  }
  if {[has_output $pin *]} {
    foreach clock $::clock_ports {
      set group [output_group $pin $clock $side]
      if {[llength $group]} {
        lappend lines {*}$group
        dict incr ::arc_count "clock to output"
      }
    }
  }
  return $lines
}

# Copies the skeleton with its own timing groups replaced, except the clock
# tree arcs of the clock pins, which give the chip's tree builder the nominal
# register arrivals and enter no check
proc write_model {side file} {
  global skeleton_lines base
  set ::arc_count [dict create]
  set skeleton_arcs {}
  set lines {}
  set depth 0
  set pin ""
  set pin_depth 0
  set group {}
  foreach line $skeleton_lines {
    set opens  [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {[llength $group]} {
      lappend group $line
      incr depth [expr {$opens - $closes}]
      if {$depth == $group_depth} {
        set type ""
        set related ""
        foreach item $group {
          regexp {timing_type : (\w+);} $item -> type
          regexp {related_pin : "(\w+)";} $item -> related
        }
        if {$type in {min_clock_tree_path max_clock_tree_path}} {
          lappend lines {*}$group
        } elseif {$type in {setup_rising hold_rising rising_edge}} {
          lappend skeleton_arcs [list $pin $related $type]
        } else {
          error "skeleton arc $type of $pin is not modelled here"
        }
        set group {}
      }
      continue
    }
    if {[regexp {^library \(} $line]} {
      set line "library (${base}_$side) \{"
    }
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> name]} {
      set pin $name
      set pin_depth $depth
    }
    if {$pin ne "" && [regexp {^\s*timing\(\) \{} $line]} {
      set group [list $line]
      set group_depth $depth
      incr depth [expr {$opens - $closes}]
      continue
    }
    incr depth [expr {$opens - $closes}]
    if {$pin ne "" && $depth == $pin_depth} {
      lappend lines {*}[pin_groups $pin $side] $line
      set pin ""
      continue
    }
    lappend lines $line
  }
  if {$depth != 0} {
    error "unbalanced braces in the skeleton"
  }

  # Every arc of the skeleton must be measured here too
  foreach arc $skeleton_arcs {
    lassign $arc pin clock type
    set found 0
    if {$type eq "rising_edge"} {
      set found [has_output $pin $clock]
    } elseif {[dict exists $::input_arcs $pin $clock]} {
      set figures [dict get $::input_arcs $pin $clock]
      set found [expr {[dict exists $figures [string map {_rising ""} $type]] || [dict exists $figures recovery]}]
    }
    if {!$found} {
      error "the skeleton has $type of $pin on $clock, and no path gives it"
    }
  }

  set stream [open $file w]
  puts $stream "/* [file tail $file], written by make views-liberty (flow/view_liberty.tcl) from the final database. */"
  puts $stream "/* Mode $::mode, $::corner corner, $side arcs with the block's 5% OCV: for [expr {$side eq "late" ? "setup, read with -max" : "hold, read with -min"}]. */"
  puts -nonewline $stream [join $lines "\n"]
  close $stream
  puts "view_liberty: $file, [join [lmap {kind count} $::arc_count {string cat "$count $kind"}] {, }] arcs"
}

write_model late  $views_dir/${base}_late.lib
write_model early $views_dir/${base}_early.lib
