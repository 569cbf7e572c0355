# ----------------------------------------------------------------
# checks.tcl  -  stage checks on constraints, macros and supplies
# ----------------------------------------------------------------

# Each check_ITEM proc records its findings; check_stage runs a list of them and
# stops the stage with an error when any failed
set check_failures {}

proc check_result {status item text} {
  puts [format "%-4s %-18s %s" $status $item $text]
  if {$status eq "FAIL"} {
    lappend ::check_failures $item
  }
}

proc check_stage {stage items} {
  set ::check_failures {}
  foreach item $items {
    if {[catch {check_$item} message]} {
      check_result FAIL $item "the check could not run: $message"
    }
  }
  if {[llength $::check_failures] > 0} {
    set failed [lsort -unique $::check_failures]
    puts "check_stage $stage: FAILED ([join $failed {, }])"
    error "$stage stage checks failed: [join $failed {, }]"
  }
  puts "check_stage $stage: PASSED ([join $items {, }])"
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

# The SDC is read here. Any message while reading fails, above all a query that
# matched nothing, since the constraint around it then binds nothing.
proc check_sdc {} {
  if {![file exists $::sdc_file]} {
    check_result FAIL sdc "$::sdc_file is missing"
    return
  }
  if {[catch {tee -quiet -variable log [list read_sdc $::sdc_file]} message]} {
    check_result FAIL sdc "read_sdc $::sdc_file stopped: $message"
    return
  }
  set messages 0
  foreach line [split $log "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    incr messages
    if {[regexp {not found|no valid objects} $line]} {
      check_result FAIL sdc "matches nothing: $line"
    } else {
      check_result FAIL sdc "message while reading: $line"
    }
  }
  if {$messages == 0} {
    check_result PASS sdc "$::sdc_file read without a message"
  }
}

# Every endpoint is constrained, except the scan data and scan enable pins (SCD,
# SCE) of scan flip-flops while they have no net: scan_replace leaves them open
# and the chains are stitched after placement, which connects every one of them
proc check_endpoints {} {
  tee -quiet -variable log {check_setup -verbose -unconstrained_endpoints}
  set reported -1
  set listed   0
  set excepted 0
  set flagged  {}
  foreach line [split $log "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      set reported $count
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      check_result FAIL endpoints "unparsed line from check_setup: $line"
      continue
    }
    incr listed
    if {[open_scan_pin $name]} {
      incr excepted
    } else {
      lappend flagged $name
    }
  }
  if {$reported < 0 && $listed == 0} {
    set reported 0
  }
  if {$reported != $listed} {
    check_result FAIL endpoints "check_setup reported $reported unconstrained endpoints and listed $listed"
  }
  foreach name [lrange $flagged 0 19] {
    puts "     unconstrained $name"
  }
  if {[llength $flagged] > 0} {
    check_result FAIL endpoints "[llength $flagged] unconstrained endpoints ($excepted open scan pins excepted)"
  } else {
    check_result PASS endpoints "no unconstrained endpoint ($excepted open scan pins excepted)"
  }
}

proc open_scan_pin {name} {
  if {![regexp {^(.+)/(SCD|SCE)$} $name -> inst_name pin_name]} {
    return 0
  }
  # STA prints bus indices plain, odb keeps them escaped
  set block [ord::get_db_block]
  set inst  [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
  }
  if {$inst eq "NULL" || ![is_scan_master [[$inst getMaster] getName]]} {
    return 0
  }
  set iterm [$inst findITerm $pin_name]
  return [expr {$iterm ne "NULL" && [$iterm getNet] eq "NULL"}]
}

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

# Inside the core, on the manufacturing grid, clear of each other and fixed
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set macros [block_macros]
  if {[llength $macros] != [expr {[llength $::macro_roles] / 3}]} {
    check_result FAIL macro_count "[llength $macros] macros, [expr {[llength $::macro_roles] / 3}] expected"
  }
  if {$grid <= 0} {
    check_result FAIL macro_grid "the technology has no manufacturing grid"
    set grid 1
  }

  set faults 0
  foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      check_result FAIL macro_fixed "$name is $status, not fixed"
      incr faults
    }
    foreach edge {xMin yMin xMax yMax} {
      if {[$box $edge] % $grid != 0} {
        check_result FAIL macro_grid [format "%s %s %.3f um is off the %.3f um grid" $name $edge \
          [microns [$box $edge]] [microns $grid]]
        incr faults
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_result FAIL macro_core [format "%s at %.3f %.3f %.3f %.3f lies outside the core" $name \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      incr faults
    }
  }

  foreach a $macros {
    foreach b $macros {
      if {[$a getId] >= [$b getId]} {
        continue
      }
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        check_result FAIL macro_overlap "[$a getName] overlaps [$b getName]"
        incr faults
      }
    }
  }

  if {$faults == 0} {
    check_result PASS macros "[llength $macros] macros inside the core, on the grid, apart and fixed"
  }
}

# ----------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------

# Every supply pin of every instance sits on a net of its own kind
proc check_supply_pins {} {
  set pins  0
  set wrong 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr wrong
        if {$wrong <= 10} {
          set on [expr {$net eq "NULL" ? "no net" : "net [$net getName] ([$net getSigType])"}]
          puts "     [$inst getName]/[[$iterm getMTerm] getName] ($kind) is on $on"
        }
      }
    }
  }
  if {$wrong > 0} {
    check_result FAIL supply_pins "$wrong of $pins supply pins are not on a supply net of their kind"
  } else {
    check_result PASS supply_pins "$pins supply pins on VDD or VSS"
  }
}

# check_power_grid on both nets; before placement only the grid and macros count
proc check_grid {} {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    }
  }
  set options [expr {$unplaced > 0 ? "-floorplanning" : ""}]
  set command [string trim "check_power_grid $options"]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options -error_file $::report_dir/grid_$net.rpt} message]} {
      check_result FAIL grid_$net "$command on $net failed ($message), see $::report_dir/grid_$net.rpt"
    } else {
      check_result PASS grid_$net "$command on $net"
    }
  }
}

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

# Each trunk gate sits on its clock's port net within reach of the port
set trunk_gate_reach 60.0

proc check_trunk_gates {} {
  set block  [ord::get_db_block]
  set faults 0
  foreach {role clock pattern} $::trunk_gates {
    set found {}
    foreach inst [$block getInsts] {
      if {[clock_cell_kind [$inst getMaster]] eq "gate" && [regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      check_result FAIL trunk_gates "$role ($pattern) matches [llength $found] clock gates"
      incr faults
      continue
    }
    set gate    [lindex $found 0]
    set network [clock_network $clock]
    set gates   [lmap cell [dict get $network cells] {lindex $cell 0}]
    if {$gate ni $gates} {
      check_result FAIL trunk_gates "$role gate [$gate getName] is not on the $clock network"
      incr faults
      continue
    }
    set pin_box  [[$block findBTerm $clock] getBBox]
    set gate_box [$gate getBBox]
    set distance [microns [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$gate_box xMin] - [$gate_box xMax]) / 2) \
                               + abs(([$pin_box yMin] + [$pin_box yMax] - [$gate_box yMin] - [$gate_box yMax]) / 2)}]]
    if {$distance > $::trunk_gate_reach} {
      check_result FAIL trunk_gates [format "%s gate %s lies %.1f um from its %s port, over %.0f um" \
        $role [$gate getName] $distance $clock $::trunk_gate_reach]
      incr faults
    }
  }
  if {$faults == 0} {
    check_result PASS trunk_gates "[expr {[llength $::trunk_gates] / 3}] trunk gates within $::trunk_gate_reach um of their clock ports"
  }
}

# Clock nets carry only approved clock cells: no other buffer, inverter or logic
proc check_clock_cells {} {
  set allowed [clock_cells]
  set faults  0
  set cells   0
  foreach clock $::clock_ports {
    set network [clock_network $clock]
    foreach cell [dict get $network cells] {
      incr cells
      set master [[lindex $cell 0] getMaster]
      if {[$master getName] ni $allowed} {
        incr faults
        if {$faults <= 10} {
          puts "     [[lindex $cell 0] getName] ([$master getName]) on the $clock tree"
        }
      }
    }
    foreach iterm [dict get $network logic] {
      incr faults
      if {$faults <= 10} {
        puts "     [iterm_name $iterm] takes $clock as data or through logic"
      }
    }
  }
  if {$faults > 0} {
    check_result FAIL clock_cells "$faults clock cells or pins outside the approved clock cells"
  } else {
    check_result PASS clock_cells "$cells clock cells, all approved clock cells"
  }
}

# Liberty's fanout limit of 8 binds every clock net
set clock_fanout_limit 8

proc check_clock_fanout {} {
  set faults 0
  set nets   0
  set worst  0
  foreach clock $::clock_ports {
    set network [clock_network $clock]
    foreach entry [dict get $network nets] {
      lassign $entry net loads
      incr nets
      set worst [expr {max($worst, $loads)}]
      if {$loads > $::clock_fanout_limit} {
        incr faults
        if {$faults <= 10} {
          puts "     [$net getName] on $clock drives $loads pins"
        }
      }
    }
  }
  if {$faults > 0} {
    check_result FAIL clock_fanout "$faults of $nets clock nets drive over $::clock_fanout_limit pins"
  } else {
    check_result PASS clock_fanout "$nets clock nets, at most $worst loads each"
  }
}

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

# The router's own report of its last iteration holds no violation
proc check_route_drc {} {
  set drc_report $::report_dir/6_route_drc.rpt
  if {![file exists $drc_report]} {
    check_result FAIL route_drc "$drc_report is missing"
    return
  }
  set stream [open $drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  if {$count > 0} {
    check_result FAIL route_drc "$count router violations in $drc_report"
  } else {
    check_result PASS route_drc "no router violation in $drc_report"
  }
}

# Named in the singular, since check_antennas is the tool's own command
proc check_antenna {} {
  set count [check_antennas]
  if {$count > 0} {
    check_result FAIL antenna "$count nets break an antenna ratio"
  } else {
    check_result PASS antenna "no net breaks an antenna ratio"
  }
}
