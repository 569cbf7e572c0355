# ----------------------------------------------------------------
# lp_cts.tcl  -  lean clock tree and repair, release 1.3
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

load_stage_corners $build_dir/4_place.odb
check_stage constraints {sdc}

set_flow_parasitics
set_clock_parasitics
apply_dont_use
set_flow_routing_layers

set start_time [clock seconds]
set block      [ord::get_db_block]

# ----------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------

# Every port that switches meets a buffer first. buffer_ports skips inputs
# under case analysis, so the mode ports are freed for it.
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports -inputs -outputs

# ----------------------------------------------------------------
# Trunk gates at the clock roots
# ----------------------------------------------------------------

set gate_inset    12.0
set gate_spacing  7.56
set enable_offset 8.0

set core      [$block getCoreArea]
set die       [$block getDieArea]
set row_pitch [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Each gate goes just inside the core from its clock port, stacked along the
# edge, with the flip-flop that drives its enable beside it on the core side
set stacked [dict create]
foreach {role clock pattern} $trunk_gates {
  set port [$block findBTerm $clock]
  set root [$port getNet]
  set found {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[clock_cell_kind [$inst getMaster]] eq "gate" && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "trunk gate $role ($pattern) matches [llength $found] clock gates on $clock"
  }
  set gate [lindex $found 0]

  set pin_box [$port getBBox]
  set pin_x   [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y   [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {$pin_x > [microns [$die xMax]] / 2} {
    set inward -1
    set gate_x [expr {[microns [$core xMax]] - $gate_inset}]
  } else {
    set inward 1
    set gate_x [expr {[microns [$core xMin]] + $gate_inset}]
  }

  set index  [expr {[dict exists $stacked $clock] ? [dict get $stacked $clock] : 0}]
  dict set stacked $clock [expr {$index + 1}]
  set offset [expr {($index % 2 ? 1 : -1) * (($index + 1) / 2) * $gate_spacing}]
  set gate_y [expr {[snap [expr {$pin_y + $offset - [microns [$core yMin]]}] $row_pitch] + [microns [$core yMin]]}]

  $gate setLocation [dbu $gate_x] [dbu $gate_y]
  $gate setPlacementStatus PLACED
  puts [format "trunk gate %-10s %-24s %8.2f %8.2f (%s port at %.2f %.2f)" \
    $role [$gate getName] $gate_x $gate_y $clock $pin_x $pin_y]

  set enable_net [[$gate findITerm GATE] getNet]
  foreach iterm [$enable_net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [clock_cell_kind [$driver getMaster]] ne "sink"} {
      continue
    }
    set enable_x [expr {$gate_x + $inward * $enable_offset}]
    $driver setLocation [dbu $enable_x] [dbu $gate_y]
    $driver setPlacementStatus PLACED
    puts [format "trunk gate %-10s enable %-24s %8.2f %8.2f" $role [$driver getName] $enable_x $gate_y]
  }
}

# ----------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------

# The tree may use the approved clock cells only, so every other buffer and
# inverter is barred while it is built and freed for timing repair after
set clock_list [clock_cells]
set barred     {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  if {([$lib_cell is_buffer] || [$lib_cell is_inverter]) && $name ni $clock_list} {
    lappend barred $name
  }
}
set barred [lsort -unique $barred]

# Leaf and branch buffers by load. A drive-16 buffer draws about four times
# the internal energy of a drive-4 one and has four times its input pin, and
# no net of the tree needs it within the fanout limit of 8.
set tree_buffers  {sg13g2_buf_4 sg13g2_buf_8}
set root_buffer   sg13g2_buf_8
set trunk_buffer  sg13g2_buf_8
foreach name [concat $tree_buffers $root_buffer $trunk_buffer] {
  if {$name ni $clock_list} {
    error "$name is not an approved clock cell"
  }
}
puts "clock tree buffers: $tree_buffers, root $root_buffer, trunk $trunk_buffer"

# ----------------------------------------------------------------
# Trunk buffers and ungated branches
# ----------------------------------------------------------------

# The tree builder roots each net's tree at the middle of its sinks and leaves
# the net's own driver to reach it, which a clock gate of drive 1 does in over
# a nanosecond. A strong buffer beside each trunk gate takes the gate's loads,
# and another takes every load of the port net but the trunk gates, so the port
# drives the gates directly and the ungated branch gets a tree of its own.
set branch_master [[ord::get_db] findMaster $trunk_buffer]
set branch_offset 16.0

proc insert_branch_buffer {net keep name x y} {
  global block branch_master
  set branch [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block $branch_master $name]
  set moved  0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $keep} {
      $iterm disconnect
      $iterm connect $branch
      incr moved
    }
  }
  foreach mterm [$branch_master getMTerms] {
    switch [$mterm getIoType] {
      INPUT  { [$buffer findITerm [$mterm getName]] connect $net }
      OUTPUT { [$buffer findITerm [$mterm getName]] connect $branch }
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "branch buffer $name ([$branch_master getName]) drives $moved loads of [$net getName]"
}

set trunk_instances [dict create]
foreach {role clock pattern} $trunk_gates {
  foreach inst [$block getInsts] {
    if {[clock_cell_kind [$inst getMaster]] eq "gate" && [regexp $pattern [$inst getName]]} {
      dict lappend trunk_instances $clock $inst
      lassign [$inst getLocation] x y
      set inward [expr {$x > [$die xMax] / 2 ? -1 : 1}]
      insert_branch_buffer [[$inst findITerm GCLK] getNet] {} ${role}_trunk_buffer \
        [expr {$x + $inward * [dbu $branch_offset]}] $y
    }
  }
}

dict for {clock gates} $trunk_instances {
  lassign [[lindex $gates 0] getLocation] x y
  set inward [expr {$x > [$die xMax] / 2 ? -1 : 1}]
  insert_branch_buffer [[$block findBTerm $clock] getNet] $gates ${clock}_ungated_buffer \
    [expr {$x + 2 * $inward * [dbu $branch_offset]}] $y
}

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

# The tree builder moves clock gates towards their sinks, so the trunk gates
# are fixed where they stand for the rest of the flow
foreach {role clock pattern} $trunk_gates {
  foreach inst [$block getInsts] {
    if {[clock_cell_kind [$inst getMaster]] eq "gate" && [regexp $pattern [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

set_dont_use $barred

# IHP's Liberty caps fanout at 8, clock nets included
set cluster_size      8
set cluster_diameter  100
set buffer_distance   600

# Clock gates and SRAM clock pins are clustered apart from registers, and
# by default a cluster may span the whole die
set macro_diameter    150

# Buffers are chosen by load: a derate of 1 sizes each sink buffer to its
# load, where the default of 0.01 takes the strongest. No dummy loads even
# out the leaves. Long wires get a buffer every 600 um, which took 0.2 ns
# off the latest sink against 200 um (run record 021).
set sink_cap_derate   1.0

estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list                     $tree_buffers \
  -root_buf                     $root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers     $buffer_distance \
  -macro_clustering_size        4 \
  -macro_clustering_max_diameter $macro_diameter \
  -sink_buffer_max_cap_derate   $sink_cap_derate \
  -dont_use_dummy_load \
  -repair_clock_nets

# Short branches of the tree can leave a buffer driving more than Liberty's
# fanout limit. Such loads are split by position among new buffers.
set split_master [[ord::get_db] findMaster [lindex $tree_buffers end]]
set split_count  0
foreach clock $clock_ports {
  foreach entry [dict get [clock_network $clock] nets] {
    lassign $entry net loads
    if {$loads <= $clock_fanout_limit} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    set groups [expr {($loads + $clock_fanout_limit - 1) / $clock_fanout_limit}]
    if {$groups > $clock_fanout_limit} {
      error "clock net [$net getName] drives $loads pins, too many to split once"
    }
    set size   [expr {($loads + $groups - 1) / $groups}]
    set sinks  [lsort -integer -index 1 $sinks]
    for {set first 0} {$first < $loads} {incr first $size} {
      set group  [lrange $sinks $first [expr {$first + $size - 1}]]
      set buffer [odb::dbInst_create $block $split_master clock_split_$split_count]
      set branch [odb::dbNet_create $block clock_split_net_$split_count]
      incr split_count
      set x 0
      set y 0
      foreach sink $group {
        lassign $sink iterm sink_x sink_y
        $iterm disconnect
        $iterm connect $branch
        incr x $sink_x
        incr y $sink_y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    puts "clock net [$net getName]: $loads loads split among $groups buffers"
  }
}

unset_dont_use $barred
apply_dont_use

set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------
# Timing repair on the built tree, slow and fast corners
# ----------------------------------------------------------------

read_built_sdc
estimate_parasitics -placement

source $flow_dir/clock_trim.tcl

# ----------------------------------------------------------------
# Delay buffers out
# ----------------------------------------------------------------

# The tree builder pads gated branches to the deepest one whatever derate
# it is given. Every pad goes: paths between branches are left to timing
# repair, and port registers to the balance below.
set padding {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend padding $inst
  }
}
foreach inst $padding {
  trim_remove_buffer $inst
}
puts "lp_cts: [llength $padding] delay buffers removed"

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# ----------------------------------------------------------------
# Port registers at their clock's mean
# ----------------------------------------------------------------

# Sign-off holds registers on port paths within 3% of the period or 0.5 ns,
# whichever is more, of their clock's mean arrival at every corner, each
# register's arrival taken midway between early and late. Branches are no
# longer padded to the deepest one, so a small gated domain such as the MAC
# stream arrives early. Each domain whose port registers are early as a
# whole is delayed at its root, which keeps its own registers together. An
# early register elsewhere gets a buffer of its own, and a late one moves a
# level up its tree. The tree is held to 60% of the window at the slow
# corner, which leaves room for the routed wires.
set window_share 0.6
set pad_master   sg13g2_buf_8
set case_enable  [get_ports scan_en]
set_case_analysis 0 $case_enable

# Ports with a budget. The asynchronous resets have a bound of their own
# and no budget, and the mode ports are held by case analysis.
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {core_rst_n adc_rst_n scan_en scan_mode}} {
    lappend budget_inputs $port
  }
}

# Instances at either end of a budgeted port's paths. A path list lasts only
# until the timer next updates, so each list is read into names first.
set port_names [dict create]
foreach path [find_timing_paths -from $budget_inputs -path_delay max -group_path_count 10000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_names [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 \
                -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  dict set port_names [get_full_name [[get_property $path startpoint] instance]] 1
}

# Register clock pins among them, by clock, as sign-off counts registers:
# clock gates and SRAMs are no sinks of its mean
set port_pins   [dict create]
set port_window [dict create]
foreach clock $clock_ports {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    if {[dict exists $port_names [get_full_name [$pin instance]]]} {
      dict lappend port_pins $clock $pin
    }
  }
  set period [get_property [get_clocks $clock] period]
  dict set port_window $clock [expr {max(0.03 * $period, 0.5)}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The trunk or ungated buffer above a register, or ""
proc domain_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {_(trunk|ungated)_buffer$} [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# {offset_ns iterm} of each port register against its clock's mean
proc port_offsets {clock corner} {
  global port_pins
  lassign [::clock_arrival::measure $clock] name pins means
  set mean    [dict get $means $corner]
  set offsets {}
  foreach pin [dict get $port_pins $clock] {
    set time [dict get $pins $pin $corner]
    lappend offsets [list [expr {($time - $mean) * 1e9}] [sta::sta_to_db_pin $pin]]
  }
  return $offsets
}

# Early domains, one buffer below the root buffer a pass. Every root is
# read before any change of the pass.
set pad_count 0
for {set pass 1} {$pass <= 10} {incr pass} {
  estimate_parasitics -placement
  set padding {}
  dict for {clock pins} $port_pins {
    set window [expr {$window_share * [dict get $port_window $clock]}]
    set domains [dict create]
    foreach entry [port_offsets $clock slow] {
      set root [domain_root [lindex $entry 1]]
      if {$root ne ""} {
        dict lappend domains [$root getName] [lindex $entry 0]
      }
    }
    dict for {root values} $domains {
      set values [lsort -real $values]
      set median [lindex $values [expr {[llength $values] / 2}]]
      if {$median < -$window / 2 && [lindex $values 0] < -$window} {
        lappend padding $root $median
      }
    }
  }
  foreach {root median} $padding {
    set driver [$block findInst $root]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $pad_master -net [[[$driver findITerm X] getNet] getName] \
      -buffer_name port_pad_$pad_count -net_name port_pad_${pad_count}_net -location [list [microns $x] [microns $y]]
    puts [format "port balance: domain below %s at %+.3f ns, padded" $root $median]
    incr pad_count
  }
  if {[llength $padding] == 0} {
    break
  }
}

# Early registers left, one buffer a pass on the pins of each net
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -placement
  set early [dict create]
  dict for {clock pins} $port_pins {
    set window [expr {$window_share * [dict get $port_window $clock]}]
    foreach entry [port_offsets $clock slow] {
      lassign $entry offset iterm
      if {$offset < -$window} {
        dict lappend early [[$iterm getNet] getName] [sta::find_pin [string map {\\ ""} [iterm_name $iterm]]]
      }
    }
  }
  dict for {net pins} $early {
    insert_buffer -buffer_cell $pad_master -net $net -load_pins $pins -buffer_name port_pad_$pad_count \
      -net_name port_pad_${pad_count}_net
    incr pad_count
  }
  puts "port balance: pass $pass, [dict size $early] nets of early registers padded"
  if {[dict size $early] == 0} {
    break
  }
}

# Late registers move one level up their own tree, where the net above has
# room within the fanout limit
estimate_parasitics -placement
set raised 0
dict for {clock pins} $port_pins {
  set window [expr {$window_share * [dict get $port_window $clock]}]
  foreach entry [port_offsets $clock slow] {
    lassign $entry offset iterm
    if {$offset <= $window} {
      continue
    }
    set leaf [net_driver [$iterm getNet]]
    if {$leaf eq "" || [clock_cell_kind [$leaf getMaster]] ne "buffer" || [string match port_pad_* [$leaf getName]]} {
      continue
    }
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] <= $clock_fanout_limit} {
      $iterm disconnect
      $iterm connect $parent
      incr raised
    }
  }
}
puts "port balance: $pad_count buffers added, $raised late registers raised a level"

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# ----------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------

# Sign-off allows 150 ps at the registers' and SRAMs' clock pins at the
# typical corner. SRAM clock pins and lone registers far from their
# cluster can exceed it. Each sink above 150 ps at the slow corner, about
# 125 ps at the typical one, gets its driver one size up, or, where the
# driver is a gate or the largest buffer, a buffer of its own beside it.
set slew_limit   0.15
set tree_sizes   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set pass 1} {$pass <= 3} {incr pass} {
  set upsized  [dict create]
  set isolated {}
  foreach clock $clock_ports {
    foreach iterm [dict get [clock_network $clock] sinks] {
      set pin [sta::find_pin [string map {\\ ""} [iterm_name $iterm]]]
      if {[get_property $pin slew_max] <= $slew_limit} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      set size   [expr {$driver eq "" ? -1 : [lsearch -exact $tree_sizes [[$driver getMaster] getName]]}]
      if {$size >= 0 && $size < [llength $tree_sizes] - 1} {
        dict set upsized [$driver getName] [lindex $tree_sizes [expr {$size + 1}]]
      } else {
        lappend isolated [list [[$iterm getNet] getName] $pin]
      }
    }
  }
  dict for {name master} $upsized {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  foreach entry $isolated {
    lassign $entry net pin
    insert_buffer -buffer_cell $pad_master -net $net -load_pins [list $pin] -buffer_name clock_slew_$pad_count \
      -net_name clock_slew_${pad_count}_net
    incr pad_count
  }
  puts "clock slew: pass $pass, [dict size $upsized] drivers upsized, [llength $isolated] sinks buffered"
  if {[dict size $upsized] + [llength $isolated] == 0} {
    break
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  estimate_parasitics -placement
}

# Every port register must end within sign-off's own window at both corners
set port_misses 0
foreach corner {slow fast} {
  dict for {clock pins} $port_pins {
    set offsets [lsort -real -index 0 [port_offsets $clock $corner]]
    set over 0
    foreach entry $offsets {
      if {abs([lindex $entry 0]) > [dict get $port_window $clock]} {
        incr over
      }
    }
    incr port_misses $over
    puts [format "port registers %-8s %-5s %3d, earliest %+.3f %s, latest %+.3f %s, %d beyond %.2f ns" \
      $clock $corner [llength $pins] [lindex $offsets 0 0] [iterm_name [lindex $offsets 0 1]] \
      [lindex $offsets end 0] [iterm_name [lindex $offsets end 1]] $over [dict get $port_window $clock]]
  }
}
if {$port_misses > 0} {
  error "$port_misses port registers are beyond their clock's window"
}
unset_case_analysis $case_enable
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_utilization 70

set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}

# Sign-off reads hold at the fast corner with extracted wires, so repair keeps a margin
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10 -max_utilization 70

# A drive-1 hold buffer far from an SRAM pin can break the pin's slew limit
repair_design -slew_margin 25 -cap_margin 25

# That repair can shorten a hold path again, so hold is repaired once more
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10 -max_utilization 70

detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

global_connect

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# Reports and checks take the functional SDC as written
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set hold_count 0
set hold_area  0.0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set cell_area [cell_area_um2]

set report $report_dir/5_cts.rpt
tee -file $report          {report_design_area}
tee -file $report -append  {report_cell_usage}
tee -file $report -append  {report_clock_insertion core_clk slow}
tee -file $report -append  {report_clock_insertion adc_clk slow}
tee -file $report -append  {report_clock_insertion fab_clk slow}
tee -file $report -append  {report_clock_skew -setup -scenes slow}
tee -file $report -append  {report_clock_skew -hold -scenes fast}
set hold_line [format "hold buffers %d, %.1f um2, %.2f%% of %.0f um2 cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
tee -file $report -append  [list sta::report_line $hold_line]
tee -file $report -append  {report_group_slack}
tee -file $report -append  {report_worst_slack -max -digits 3}
tee -file $report -append  {report_worst_slack -min -digits 3}
tee -file $report -append  {report_tns -max -digits 3}
tee -file $report -append  {report_tns -min -digits 3}
tee -file $report -append  {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -file $report -append  {report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -file $report -append  {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# The insertion cap holds over every sink, SRAM clock pins included; the
# routed tree of release 1.0 came within 0.03 ns of its tree stage
set insertion_cap 2.7
set latest [lindex [lsort -real -index 1 [sink_arrivals [dict get [clock_network core_clk] sinks] slow]] end]
if {[lindex $latest 1] > $insertion_cap} {
  error [format "core_clk insertion %.3f ns at %s is over %.1f ns" [lindex $latest 1] [lindex $latest 0] $insertion_cap]
}

puts [format "cts: %d s" [expr {[clock seconds] - $start_time}]]

write_db $build_dir/5_cts.odb.tmp
check_stage cts {macros supply_pins grid endpoints trunk_gates clock_cells clock_fanout}
file rename -force $build_dir/5_cts.odb.tmp $build_dir/5_cts.odb
