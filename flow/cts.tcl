# ----------------------------------------------------------------
# cts.tcl  -  trunk gates, clock tree and timing repair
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
set clock_list   [clock_cells]
set tree_buffers {}
set barred       {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  if {![$lib_cell is_buffer] && ![$lib_cell is_inverter]} {
    continue
  }
  if {$name in $clock_list} {
    if {[$lib_cell is_buffer]} {
      lappend tree_buffers [list $name [[[ord::get_db] findMaster $name] getWidth]]
    }
  } else {
    lappend barred $name
  }
}
set tree_buffers [lmap entry [lsort -integer -index 1 [lsort -unique $tree_buffers]] {lindex $entry 0}]
set barred       [lsort -unique $barred]
set root_buffer  [lindex $tree_buffers end]
puts "clock tree buffers: $tree_buffers"

# ----------------------------------------------------------------
# Trunk buffers and ungated branches
# ----------------------------------------------------------------

# The tree builder roots each net's tree at the middle of its sinks and leaves
# the net's own driver to reach it, which a clock gate of drive 1 does in over
# a nanosecond. A strong buffer beside each trunk gate takes the gate's loads,
# and another takes every load of the port net but the trunk gates, so the port
# drives the gates directly and the ungated branch gets a tree of its own.
set branch_master [[ord::get_db] findMaster $root_buffer]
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
set buffer_distance   200

# Clock gates and SRAM clock pins are clustered apart from registers, and
# by default a cluster may span the whole die
set macro_diameter    150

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
  -repair_clock_nets

# Short branches of the tree can leave a buffer driving more than Liberty's
# fanout limit. Such loads are split by position among new buffers.
set split_master [[ord::get_db] findMaster [lindex $tree_buffers end-1]]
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

puts [format "cts: %d s" [expr {[clock seconds] - $start_time}]]

write_db $build_dir/5_cts.odb.tmp
check_stage cts {macros supply_pins grid endpoints trunk_gates clock_cells clock_fanout}
file rename -force $build_dir/5_cts.odb.tmp $build_dir/5_cts.odb
