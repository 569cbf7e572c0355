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
set port_slews [dict create]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 3} {
    lassign $line name rise fall
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
    dict set port_slews $name [list $rise $fall]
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

# write_timing_model gives the pins and their capacitance. Its timing arcs
# are nominal, because it ignores the derates, single-valued, and each output
# gets only its latest clock to output, so every arc below is measured here
# with the OCV in and the skeleton's arcs are replaced.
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
set clock_port_objects {}
foreach port [get_ports *] {
  if {[get_name $port] in $clock_ports} {
    lappend clock_port_objects $port
  } else {
    lappend data_ports $port
  }
}
set data_inputs  [lmap port $data_ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
set data_outputs [lmap port $data_ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]

# Slews at the clock pins and the data pins at which the arcs are measured,
# in ns. The chip's slews must lie inside them, which the models state as
# max_transition on every input pin.
set clock_slews {0.03 0.10 0.20 0.35}
set data_slews  {0.03 0.10 0.25 0.50}

# The load at each index point is set on the port, in the driver's lumped
# load, and leaves out the delay through the port wire's resistance into it.
# Against flat timing that made the AHB read data 20 ps early at 0.3 pF, and
# within 5 ps at 0.2 pF, so the models admit 0.2 pF at most.
set load_limit 0.20

# The asynchronous resets are the only inputs under a maximum delay
set reset_ports {core_rst_n adc_rst_n}

# Inputs: each clock pin slew against each data pin slew. The first pass
# finds the clocks that each input reaches, and the others ask only for them.
set input_arcs [dict create]
set input_clocks [dict create]
set first_pass 1
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port_objects
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    foreach port $data_inputs {
      set name [get_name $port]
      if {$first_pass} {
        set clocks $clock_ports
      } elseif {[dict exists $input_clocks $name]} {
        set clocks [dict get $input_clocks $name]
      } else {
        set clocks {}
      }
      foreach clock $clocks {
        set figures [input_figures $port $clock]
        if {[dict exists $figures recovery] && $name ni $reset_ports} {
          error "$name reaches $clock under a maximum delay, which only the resets may"
        }
        dict for {kind edges} $figures {
          dict for {edge value} $edges {
            dict lappend input_arcs [list $name $clock $kind $edge] $value
          }
        }
        if {$first_pass && [dict size $figures]} {
          dict lappend input_clocks $name $clock
        }
      }
    }
    set first_pass 0
  }
}

# Outputs: each clock pin slew against each load
set output_arcs [dict create]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port_objects
  foreach load $loads {
    set_load $load [all_outputs]
    foreach port $data_outputs {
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
}

# Clock tree arcs: the earliest and latest nominal arrival from the clock pin
# over every sink of each clock, SRAM clock pins included, at the slews of the
# port driver
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
foreach port $clock_port_objects {
  lassign [dict get $port_slews [get_name $port]] rise fall
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
}
set tree_arcs [dict create]
foreach clock $clock_ports {
  set edge_times [list rise 0.0 fall [expr {[get_property [get_clocks $clock] period] / 2.0}]]
  foreach pin [all_registers -clock_pins -clock $clock] {
    foreach edge {rise fall} {
      set late  [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {![string is double -strict $late] || abs($late) > 1e6} {
        continue
      }
      set late  [expr {$late - [dict get $edge_times $edge]}]
      set early [expr {$early - [dict get $edge_times $edge]}]
      foreach {side value} [list max $late min $early] {
        set key [list $clock $side $edge]
        if {![dict exists $tree_arcs $key] ||
            ($side eq "max" ? $value > [dict get $tree_arcs $key] : $value < [dict get $tree_arcs $key])} {
          dict set tree_arcs $key $value
        }
      }
    }
  }
}

# ----------------------------------------------------------------
# Liberty writer
# ----------------------------------------------------------------

proc format_row {values} {
  return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

# Rows of a table, one for each clock pin slew
proc table_rows {values columns} {
  set rows {}
  for {set first 0} {$first < [llength $values]} {incr first $columns} {
    lappend rows [format_row [lrange $values $first [expr {$first + $columns - 1}]]]
  }
  return [join $rows ", \\\n            "]
}

proc table_group {name template index_1 index_2 values} {
  set expected [expr {[llength $index_1] * [llength $index_2]}]
  if {[llength $values] != $expected} {
    error "$name: [llength $values] values for a table of $expected"
  }
  return [list "        $name\($template) \{" \
               "          index_1([format_row $index_1]);" \
               "          index_2([format_row $index_2]);" \
               "          values([table_rows $values [llength $index_2]]);" \
               "        \}"]
}

proc constraint_group {pin clock kind} {
  set type [dict get {setup setup_rising hold hold_rising recovery recovery_rising} $kind]
  set lines [list "      timing() \{" "        related_pin : \"$clock\";" "        timing_type : $type;"]
  foreach edge {rise fall} {
    set key [list $pin $clock $kind $edge]
    if {[dict exists $::input_arcs $key]} {
      lappend lines {*}[table_group ${edge}_constraint constraint_template \
                          $::clock_slews $::data_slews [dict get $::input_arcs $key]]
    }
  }
  lappend lines "      \}"
  return $lines
}

proc output_group {pin clock side} {
  set lines [list "      timing() \{" "        related_pin : \"$clock\";" "        timing_type : rising_edge;"]
  foreach edge {rise fall} {
    set key [list $pin $clock $side $edge]
    if {![dict exists $::output_arcs $key]} {
      continue
    }
    set points [dict get $::output_arcs $key]
    foreach {table column} [list cell_$edge 0 ${edge}_transition 1] {
      lappend lines {*}[table_group $table delay_template $::clock_slews $::loads \
                          [lmap point $points {lindex $point $column}]]
    }
  }
  lappend lines "      \}"
  return $lines
}

proc tree_group {clock side} {
  set lines [list "      timing() \{" "        timing_sense : positive_unate;" "        timing_type : ${side}_clock_tree_path;"]
  foreach edge {rise fall} {
    lappend lines "        cell_$edge\(scalar) \{" \
                  "          values([format_row [list [dict get $::tree_arcs [list $clock $side $edge]]]]);" \
                  "        \}"
  }
  lappend lines "      \}"
  return $lines
}

# Arcs of each pin, as {clock kind} for inputs and {clock} for outputs
set pin_inputs  [dict create]
set pin_outputs [dict create]
foreach key [dict keys $input_arcs] {
  lassign $key pin clock kind
  if {[list $clock $kind] ni [expr {[dict exists $pin_inputs $pin] ? [dict get $pin_inputs $pin] : {}}]} {
    dict lappend pin_inputs $pin [list $clock $kind]
  }
}
foreach key [dict keys $output_arcs] {
  lassign $key pin clock
  if {$clock ni [expr {[dict exists $pin_outputs $pin] ? [dict get $pin_outputs $pin] : {}}]} {
    dict lappend pin_outputs $pin $clock
  }
}

# Arcs of one pin in the early or late model
proc pin_groups {pin side} {
  set lines {}
  if {$pin in $::clock_ports} {
    foreach tree_side {min max} {
      lappend lines {*}[tree_group $pin $tree_side]
    }
    dict incr ::arc_count "clock tree"
  }
  if {[dict exists $::pin_inputs $pin]} {
    foreach arc [lsort [dict get $::pin_inputs $pin]] {
      lassign $arc clock kind
      lappend lines {*}[constraint_group $pin $clock $kind]
      dict incr ::arc_count $kind
    }
  }
  if {[dict exists $::pin_outputs $pin]} {
    foreach clock [dict get $::pin_outputs $pin] {
      lappend lines {*}[output_group $pin $clock $side]
      dict incr ::arc_count "clock to output"
    }
  }
  return $lines
}

# Copies the skeleton with its table template and every timing group
# replaced, and with the slew and load limits of the tables on the pins
proc write_model {side file} {
  global skeleton_lines base
  set ::arc_count [dict create]
  set skeleton_arcs {}
  set lines {}
  set depth 0
  set pin ""
  set pin_depth 0
  set direction ""
  set group {}
  set skipped_template 0
  foreach line $skeleton_lines {
    set opens  [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]

    # Timing groups and the load-only template are dropped whole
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
        if {$type in {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
          lappend skeleton_arcs [list $pin $related $type]
        } elseif {$type ne "template"} {
          error "skeleton arc $type of $pin is not modelled here"
        }
        set group {}
      }
      continue
    }
    if {[regexp {^\s*lu_table_template\(template_1\) \{} $line]} {
      set group [list $line "timing_type : template;"]
      set group_depth $depth
      incr depth [expr {$opens - $closes}]
      lappend lines "  lu_table_template(constraint_template) \{" \
                    "    variable_1 : related_pin_transition;" \
                    "    variable_2 : constrained_pin_transition;" \
                    "    index_1([format_row $::clock_slews]);" \
                    "    index_2([format_row $::data_slews]);" \
                    "  \}" \
                    "  lu_table_template(delay_template) \{" \
                    "    variable_1 : input_net_transition;" \
                    "    variable_2 : total_output_net_capacitance;" \
                    "    index_1([format_row $::clock_slews]);" \
                    "    index_2([format_row $::loads]);" \
                    "  \}"
      incr skipped_template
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
    if {$pin ne ""} {
      regexp {^\s*direction : (\w+);} $line -> direction
      if {[regexp {^(\s*)capacitance : } $line -> indent]} {
        if {$pin in $::clock_ports} {
          lappend lines "${indent}max_transition : [lindex $::clock_slews end];"
        } elseif {$direction eq "input"} {
          lappend lines "${indent}max_transition : [lindex $::data_slews end];"
        } elseif {$direction eq "output"} {
          lappend lines "${indent}max_capacitance : $::load_limit;"
        }
      }
    }
  }
  if {$depth != 0 || $skipped_template != 1} {
    error "unexpected structure of the skeleton"
  }

  # Every arc of the skeleton must be measured here too
  foreach arc $skeleton_arcs {
    lassign $arc pin clock type
    switch $type {
      rising_edge         { set found [expr {[dict exists $::pin_outputs $pin] && $clock in [dict get $::pin_outputs $pin]}] }
      min_clock_tree_path -
      max_clock_tree_path { set found [expr {$pin in $::clock_ports}] }
      default {
        set found 0
        if {[dict exists $::pin_inputs $pin]} {
          foreach kind [list [string map {_rising ""} $type] recovery] {
            if {[list $clock $kind] in [dict get $::pin_inputs $pin]} {
              set found 1
            }
          }
        }
      }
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
