# ----------------------------------------------------------------
# scan_stitch.tcl  -  scan chains by clock domain and location
# ----------------------------------------------------------------

# Chains 0 to 5 share core_clk, so they split its flops into balanced bands
set chain_clocks {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 core_clk
  5 core_clk
  6 adc_clk
  7 fab_clk
}

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------
# Clock port of a net, through gates and buffers
# ----------------------------------------------------------------

proc clock_source {net} {
  set seen 0
  while {$net ne "NULL"} {
    if {[incr seen] > 64} {
      error "clock trace from [$net getName] does not end"
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }

    # A clock gate passes its CLK pin; a buffer or inverter its only input
    set inst   [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "clock net [[$driver getNet] getName] is driven by [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  error "clock trace ends on an open pin"
}

# ----------------------------------------------------------------
# Scan flops and their domains
# ----------------------------------------------------------------

set flop_types   [flop_masters]
set scan_flops   {}
set flop_domain  [dict create]
set source_cache [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $flop_types $master] < 0 || ![is_scan_master $master]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $source_cache $clock_net]} {
    dict set source_cache $clock_net [clock_source $clock_net]
  }
  lappend scan_flops $inst
  dict set flop_domain [$inst getName] [dict get $source_cache $clock_net]
}

set domain_count [dict create]
dict for {name port} $flop_domain {
  dict incr domain_count $port
}
foreach port [dict keys $domain_count] {
  if {$port ni [dict values $chain_clocks]} {
    error "[dict get $domain_count $port] scan flops are clocked from $port, which has no chain"
  }
}
puts "scan_stitch: [llength $scan_flops] scan flops, by clock $domain_count"

# ----------------------------------------------------------------
# Synchronisers
# ----------------------------------------------------------------

# Synthesis names a second stage after the wrapper's output, so it is found as the
# only load of a first stage (sync_stage1 of bbrx_sync, reset_stage1 of
# bbrx_reset_sync). Each pair stays together, so no chain ends on a first stage.
set second_stage [dict create]
set is_second    [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  if {![regexp {\.(sync|reset)_stage1(\\?\[\d+\\?\])?_reg$} $name]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    error "synchroniser stage $name does not drive one second stage alone"
  }
  set partner [[lindex $loads 0] getInst]
  if {![dict exists $flop_domain [$partner getName]]} {
    error "synchroniser stage $name drives [$partner getName], which is not a scan flop"
  }
  if {[dict get $flop_domain $name] ne [dict get $flop_domain [$partner getName]]} {
    error "synchroniser stages $name and [$partner getName] are on different clocks"
  }
  dict set second_stage $name $partner
  dict set is_second [$partner getName] 1
}
puts "scan_stitch: [dict size $second_stage] synchronisers kept as stage pairs"

# ----------------------------------------------------------------
# Units to order: single flops and synchroniser pairs
# ----------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domain_units [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  if {[dict exists $is_second $name]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  dict lappend domain_units [dict get $flop_domain $name] [list {*}[centre $inst] $members]
}

# ----------------------------------------------------------------
# Ordering by location
# ----------------------------------------------------------------

# Columns of a serpentine from west to east, an even number of them so the chain
# leaves on the south side like it enters. The column height balances the wire
# across a column against the wire along it.
proc serpentine {units} {
  set count [llength $units]
  if {$count <= 1} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set per_column [expr {max(1, round(sqrt(2.0 * $count * $height / $width)))}]
  set columns    [expr {int(ceil(double($count) / $per_column))}]
  if {$columns % 2 == 1 && $columns < $count} {
    incr columns
  }
  set per_column [expr {int(ceil(double($count) / $columns))}]

  set ordered {}
  set by_x [lsort -integer -index 0 $units]
  for {set column 0} {$column * $per_column < $count} {incr column} {
    set slice [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set order [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -integer -index 1 $order $slice]
  }
  return $ordered
}

proc flop_total {units} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  return $total
}

# Bands of equal flop count from south to north, one a chain
proc bands {units count} {
  set total [flop_total $units]
  set by_y  [lsort -integer -index 1 $units]
  set result {}
  set band   {}
  set taken  0
  set index  1
  foreach unit $by_y {
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
    if {$index < $count && $taken >= round(double($index) * $total / $count)} {
      lappend result $band
      set band {}
      incr index
    }
  }
  lappend result $band
  return $result
}

set chain_units [dict create]
foreach port [lsort -unique [dict values $chain_clocks]] {
  set chains {}
  dict for {chain clock} $chain_clocks {
    if {$clock eq $port} {
      lappend chains $chain
    }
  }
  set units {}
  if {[dict exists $domain_units $port]} {
    set units [dict get $domain_units $port]
  }
  foreach chain $chains band [bands $units [llength $chains]] {
    dict set chain_units $chain [serpentine $band]
  }
}

# ----------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------

proc port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set report_file $report_dir/scan_chains.txt
set report [open $report_file w]
puts $report "# chain position instance"

set scan_enable_pins 0
foreach inst $scan_flops {
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr scan_enable_pins
}

foreach chain [lsort -integer [dict keys $chain_units]] {
  set units [dict get $chain_units $chain]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  if {[llength $units] == 0} {
    error "chain $chain ([dict get $chain_clocks $chain]) has no flop"
  }

  # A flop whose output is already a port can't end a chain: the nearest unit
  # before it that can end one moves to the end
  set last [expr {[llength $units] - 1}]
  while {$last >= 0} {
    set output_net [[[lindex [lindex $units $last] 2 end] findITerm Q] getNet]
    if {$output_net eq "NULL" || [llength [$output_net getBTerms]] == 0} {
      break
    }
    incr last -1
  }
  if {$last < 0} {
    error "chain $chain has no flop that can drive scan_out\[$chain\]"
  }
  set units [concat [lreplace $units $last $last] [list [lindex $units $last]]]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  set wire     0
  set here     [port_centre $scan_in]
  foreach unit $units {
    set wire [expr {$wire + [distance $here [lrange $unit 0 1]]}]
    set here [lrange $unit 0 1]
    foreach inst [lindex $unit 2] {
      set data_in [$inst findITerm SCD]
      if {[$data_in getNet] ne "NULL"} {
        error "[$inst getName] already has a scan data net"
      }
      $data_in connect $previous

      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
        $output connect $previous
      }
      puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
  }

  # The RTL ties scan_out low; the port moves onto the last flop's output
  if {[llength [$previous getBTerms]] > 0} {
    error "chain $chain ends on [$inst getName], whose output already drives a port"
  }
  set tied [$scan_out getNet]
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$tied getITerms]] > 0} {
    error "scan_out\[$chain\] drives [llength [$tied getITerms]] pins besides the tie"
  }
  $scan_out disconnect
  odb::dbNet_destroy $tied
  $scan_out connect $previous

  set wire [expr {$wire + [distance $here [port_centre $scan_out]]}]
  puts [format "scan_stitch: chain %d  %-8s %5d flops  %8.0f um estimated" \
    $chain [dict get $chain_clocks $chain] $position [microns $wire]]
}
close $report

puts "scan_stitch: $scan_enable_pins scan enables on scan_en, order in $report_file"
