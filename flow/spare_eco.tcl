# ----------------------------------------------------------------
# spare_eco.tcl  -  metal-only changes on spare cells
# ----------------------------------------------------------------

# A stage sets eco_tag, sources this file after common.tcl and checks.tcl,
# and calls the steps below in order around its own change table.

proc eco_fail {text} {
  error "$::eco_tag: $text"
}

proc append_report {text} {
  puts $text
  set stream [open $::report a]
  puts $stream $text
  close $stream
}

# ----------------------------------------------------------------
# Released database
# ----------------------------------------------------------------

# The change is made on the released database alone, and on nothing else
# that make may have rebuilt under that name
proc open_released {start_db start_spef digest_file release} {
  set stream   [open $digest_file]
  set released [lindex [gets $stream] 0]
  close $stream
  set digest [lindex [exec sha256sum $start_db] 0]
  if {$digest ne $released} {
    eco_fail "$start_db is not the released $release database (sha256 $digest, released $released)"
  }
  puts "$::eco_tag: $start_db is the released $release database (sha256 $digest)"

  load_stage_corners $start_db
  read_built_sdc
  check_stage constraints {sdc}

  set_flow_parasitics
  set_clock_parasitics
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
  set_global_route_adjustments

  foreach corner {slow fast} {
    read_spef -corner $corner ${start_spef}_$corner.spef
  }

  set ::start_time [clock seconds]
  set ::block      [ord::get_db_block]
  set ::report     $::report_dir/6_eco.rpt
  file mkdir $::report_dir

  tee -file $::report          [list sta::report_line "release $release final database on its own parasitics"]
  tee -file $::report -append  {report_worst_slack -max -digits 3}
  tee -file $::report -append  {report_worst_slack -min -digits 3}

  set ::start_insts [dict create]
  foreach inst [$::block getInsts] {
    dict set ::start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# ----------------------------------------------------------------
# Names
# ----------------------------------------------------------------

# The database escapes bus brackets in hierarchical names
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name in the start database"
  }
  return $inst
}

proc find_iterm {pin_path} {
  set slash [string last / $pin_path]
  set inst  [find_inst [string range $pin_path 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $pin_path"
  }
  return $iterm
}

proc pin_net {pin_path} {
  set net [[find_iterm $pin_path] getNet]
  if {$net eq "NULL"} {
    eco_fail "$pin_path has no net"
  }
  return $net
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Antenna diodes hang on the wire and count as no load
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------

set spare_masters {nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_2 buf sg13g2_buf_2 mux sg13g2_mux2_1 aoi sg13g2_a21oi_1}

# A spare is free while its output drives nothing and every input sits on
# its cluster's tie net
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [load_count $net] > 0} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match "spare_*_low*" [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Spare cells by kind, every kind that the change needs present
proc find_spares {kinds} {
  set spares [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_([0-9]+)_([0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> row column kind]} {
      continue
    }
    if {[dict exists $::spare_masters $kind] && [[$inst getMaster] getName] ne [dict get $::spare_masters $kind]} {
      eco_fail "spare [$inst getName] is a [[$inst getMaster] getName]"
    }
    dict lappend spares $kind $inst
  }
  foreach kind $kinds {
    if {![dict exists $spares $kind]} {
      eco_fail "the start database has no $kind spare"
    }
  }
  return $spares
}

# Joined pins of each gate, in groups: one for each input net, one for each
# load, and those of the gates that it feeds or that feed it. An input may
# offer several nets that carry its value (copies, keyed "gate pin"), and
# its group holds all their pins. A spare is as far from a group as from its
# nearest pin.
proc joined_groups {change copies} {
  set joined [dict create]
  foreach {gate kind inputs loads} $change {
    set groups {}
    dict for {pin source} $inputs {
      if {[lindex $source 0] ne "pin"} {
        continue
      }
      if {[dict exists $copies "$gate $pin"]} {
        set group {}
        foreach net [dict get $copies "$gate $pin"] {
          lappend group {*}[signal_pins $net]
        }
        lappend groups $group
      } else {
        lappend groups [list [find_iterm [lindex $source 1]]]
      }
    }
    foreach load $loads {
      lappend groups [list [find_iterm $load]]
    }
    dict set joined $gate $groups
  }
  foreach {gate kind inputs loads} $change {
    dict for {pin source} $inputs {
      if {[lindex $source 0] eq "gate"} {
        set other [lindex $source 1]
        dict set joined $gate  [concat [dict get $joined $gate] [dict get $joined $other]]
        dict set joined $other [dict get $joined $gate]
      }
    }
  }
  return $joined
}

proc signal_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc distance {inst iterm} {
  lassign [pin_location $iterm] x y
  set box [$inst getBBox]
  set spare_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set spare_y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {(abs($x - $spare_x) + abs($y - $spare_y)) / 1000.0}]
}

proc group_distance {inst group} {
  set nearest {}
  foreach iterm $group {
    set length [distance $inst $iterm]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
    }
  }
  return $nearest
}

# Nearest free spare by the summed distance to the joined groups
proc choose_spares {change spares joined} {
  set chosen [dict create]
  set used   {}
  foreach {gate kind inputs loads} $change {
    set best {}
    foreach inst [dict get $spares $kind] {
      if {[lsearch -exact $used $inst] >= 0 || ![spare_is_free $inst]} {
        continue
      }
      set total 0.0
      foreach group [dict get $joined $gate] {
        set total [expr {$total + [group_distance $inst $group]}]
      }
      if {$best eq "" || $total < [lindex $best 0]} {
        set best [list $total $inst]
      }
    }
    if {$best eq ""} {
      eco_fail "no free $kind spare for $gate"
    }
    dict set chosen $gate [lindex $best 1]
    lappend used [lindex $best 1]
  }
  return $chosen
}

# ----------------------------------------------------------------
# Connections
# ----------------------------------------------------------------

# The router reads the tree's tapered wires as if the wide spacing of their
# non-default rule held along them, and would move hundreds of clock nets and
# their neighbours to clear spacing that the layout already meets. The rules
# keep their nets but take the layers' own spacing for the route, and get
# their spacing back after it.
proc relax_rule_spacing {} {
  set rule_spacing {}
  set layers [[[ord::get_db] getTech] getLayers]
  foreach rule [$::block getNonDefaultRules] {
    foreach layer $layers {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        lappend rule_spacing $layer_rule [$layer_rule getSpacing]
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }
  return $rule_spacing
}

set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

# Each gate's output gets a net of its own, then its inputs and loads are
# joined. An input with copies takes the one nearest its spare.
proc connect_change {change chosen copies} {
  # Spares are dont_touch so that repair leaves them alone; a used one is
  # released for its connections and held again after them
  dict for {gate inst} $chosen {
    $inst setDoNotTouch 0
  }

  # Outputs first, so that a gate can feed another
  set gate_nets [dict create]
  foreach {gate kind inputs loads} $change {
    set inst [dict get $chosen $gate]
    set output [expr {$kind eq "mux" ? "X" : "Y"}]
    set iterm [$inst findITerm $output]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    set net [odb::dbNet_create $::block "$::eco_tag\_$gate"]
    $net setSigType SIGNAL
    $iterm connect $net
    dict set gate_nets $gate $net
    touch $net
  }

  foreach {gate kind inputs loads} $change {
    set inst [dict get $chosen $gate]
    dict for {pin source} $inputs {
      set iterm [$inst findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      if {[lindex $source 0] eq "gate"} {
        set net [dict get $gate_nets [lindex $source 1]]
      } elseif {[dict exists $copies "$gate $pin"]} {
        set net {}
        foreach copy [dict get $copies "$gate $pin"] {
          set length [group_distance $inst [signal_pins $copy]]
          if {$net eq "" || $length < $nearest} {
            set net     $copy
            set nearest $length
          }
        }
        puts [format "%s: %s/%s from %s, %.1f um away" $::eco_tag $gate $pin [$net getName] $nearest]
      } else {
        set net [pin_net [lindex $source 1]]
      }
      $iterm connect $net
      touch $net
    }
    foreach load $loads {
      set iterm [find_iterm $load]
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect [dict get $gate_nets $gate]
    }
    puts "$::eco_tag: $gate on [$inst getName]"
  }

  dict for {gate inst} $chosen {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------
# Net checks
# ----------------------------------------------------------------

# Every touched net keeps a driver and at most eight loads, and none is a
# clock net
proc check_touched_nets {} {
  set clock_nets [dict create]
  foreach port $::clock_ports {
    foreach row [dict get [clock_network $port] nets] {
      dict set clock_nets [[lindex $row 0] getName] 1
    }
  }
  foreach net $::touched {
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {[load_count $net] > 0 && $drivers != 1} {
      eco_fail "net [$net getName] has $drivers drivers"
    }
    if {[load_count $net] > 8} {
      eco_fail "net [$net getName] has [load_count $net] loads, over the fanout limit of 8"
    }
    if {[dict exists $clock_nets [$net getName]]} {
      eco_fail "net [$net getName] is a clock net"
    }
  }
}

# No moved pin may lead to a scan input: a chain would then shift the
# change's logic and not the register before it
proc scan_input_behind {inst} {
  set sequential [concat [flop_masters] sg13g2_slgcp_1]
  set queue [list $inst]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set cell  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next   [$load getInst]
        set master [[$next getMaster] getName]
        if {[[$load getMTerm] getName] in {SCD SCE} && [is_scan_master $master]} {
          return "[$next getName]/[[$load getMTerm] getName]"
        }
        if {$master in $sequential || [[$next getMaster] isBlock] || [dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return ""
}

proc check_scan_inputs {change} {
  foreach {gate kind inputs loads} $change {
    foreach load $loads {
      set reached [scan_input_behind [[find_iterm $load] getInst]]
      if {$reached ne ""} {
        eco_fail "$load of gate $gate leads to scan input $reached"
      }
    }
  }
}

# ----------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------

# The router also writes back every wire of a net with a non-default rule,
# coded with the rule where the tree had tapered it, without empty path
# starts or point properties, so that such a net reads as rerouted with the
# same shapes. Only rules, pin marks, properties and no-ops are left out
# when paths are compared. Each is held aside and put back wherever
# the router left its path unchanged; only a net that it really moved keeps
# the router's wires.
proc wire_path {wire} {
  set path  {}
  set piece {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set code [expr {[$wire getOpcode $index] & 0x1f}]
    if {$code == 0 && [llength $piece] > 2} {
      lappend path $piece
    }
    if {$code == 0} {
      set piece {}
    }
    if {$code ni {3 9 10 12 15}} {
      lappend piece $code [$wire getData $index]
    }
  }
  if {[llength $piece] > 2} {
    lappend path $piece
  }
  return $path
}

# Routes the touched nets again; returns the count of rule nets held aside,
# of those put back and the names of those that the router moved
proc route_touched {rule_spacing} {
  foreach net $::touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::report_dir/6_eco_congestion.rpt

  set held [dict create]
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [lsearch -exact $::touched $net] >= 0} {
      continue
    }
    set holder [odb::dbNet_create $::block "$::eco_tag\_held"]
    set copy   [odb::dbWire_create $holder]
    $copy append [$net getWire]
    $copy detach
    odb::dbNet_destroy $holder
    dict set held [$net getName] [list $copy [wire_path [$net getWire]]]
  }

  set route_options [list \
    -output_drc           $::report_dir/6_eco_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose              1]
  detailed_route {*}$route_options

  foreach {layer_rule spacing} $rule_spacing {
    $layer_rule setSpacing $spacing
  }

  set restored 0
  set moved_rule_nets {}
  dict for {name row} $held {
    lassign $row copy path
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL" && [wire_path [$net getWire]] eq $path} {
      odb::dbWire_destroy [$net getWire]
      $copy attach $net
      incr restored
    } else {
      odb::dbWire_destroy $copy
      lappend moved_rule_nets $name
    }
  }

  # An antenna is mended by routing alone: a new diode would change the base layers
  set antennas [check_antennas -report_file $::report_dir/6_eco_antennas.rpt]
  if {$antennas > 0} {
    eco_fail "$antennas nets break an antenna ratio after the route"
  }
  return [list [dict size $held] $restored $moved_rule_nets]
}

# ----------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------

proc check_frozen_cells {} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_insts $name]} {
      lappend changed "added $name"
      continue
    }
    if {[dict get $::start_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed "changed $name"
    }
  }
  if {[llength $changed] > 0 || [llength [$::block getInsts]] != [dict size $::start_insts]} {
    eco_fail "cells added, removed, resized or moved: [lrange $changed 0 20]"
  }
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

proc report_spares_used {change chosen joined} {
  append_report "\nspares used"
  append_report [format "  %-12s %-26s %-16s %s" gate spare master "distance to each group of joined pins, um"]
  foreach {gate kind inputs loads} $change {
    set inst [dict get $chosen $gate]
    set lengths {}
    foreach group [dict get $joined $gate] {
      lappend lengths [format "%.1f" [group_distance $inst $group]]
    }
    append_report [format "  %-12s %-26s %-16s %s" $gate [$inst getName] [[$inst getMaster] getName] [join $lengths " "]]
  }
}

proc report_spares_left {} {
  append_report "\nspares left, by kind and cluster"
  set left [dict create]
  set clusters [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_([0-9]+_[0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> cluster kind] || $kind in {tielo tiehi}} {
      continue
    }
    dict set clusters $cluster 1
    set free [expr {$kind eq "flop" || [spare_is_free $inst] ? 1 : 0}]
    dict incr left "$kind $cluster" $free
    dict incr left "$kind total" $free
  }
  foreach kind {nand nor inv buf mux aoi flop} {
    set row {}
    foreach cluster [lsort -dictionary [dict keys $clusters]] {
      lappend row [dict get $left "$kind $cluster"]
    }
    append_report [format "  %-5s %4d  %s" $kind [dict get $left "$kind total"] [join $row ""]]
  }
  append_report "  clusters in that order: [join [lsort -dictionary [dict keys $clusters]] { }]"
}

proc report_route {route} {
  lassign $route held restored moved_rule_nets
  append_report "\nnets touched: [llength $::touched]"
  foreach net $::touched {
    append_report [format "  %-48s %d loads" [$net getName] [load_count $net]]
  }
  append_report "nets with a non-default rule held aside during the route: $held"
  append_report "  put back unchanged: $restored"
  append_report "  moved by the router: [llength $moved_rule_nets] [join $moved_rule_nets { }]"
  append_report "cells added, removed, resized or moved: 0"
}

# The stage's own checks, then the database under its stage name
proc close_stage {} {
  puts [format "%s: %d s" $::eco_tag [expr {[clock seconds] - $::start_time}]]
  check_stage eco {macros supply_pins endpoints clock_cells clock_fanout antenna}
  file rename -force $::build_dir/6_eco.odb.tmp $::build_dir/6_eco.odb
}
