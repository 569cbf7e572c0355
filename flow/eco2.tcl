# ----------------------------------------------------------------
# eco2.tcl  -  release 1.4 change in metal on release 1.3
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

set start_db    [flow_setting ECO2_START_DB   $root_dir/build/lp/flow/7_final.odb]
set start_spef  [flow_setting ECO2_START_SPEF $root_dir/build/lp/flow/7_final]
set digest_file $root_dir/eco/release_1v3.sha256

# ----------------------------------------------------------------
# Released database
# ----------------------------------------------------------------

# The change is made on the database that runs 022 to 024 signed off, and on
# nothing else that make may have rebuilt under that name
set stream   [open $digest_file]
set released [lindex [gets $stream] 0]
close $stream
set digest [lindex [exec sha256sum $start_db] 0]
if {$digest ne $released} {
  error "eco2: $start_db is not the released 1.3 database (sha256 $digest, released $released)"
}
puts "eco2: $start_db is the released 1.3 database (sha256 $digest)"

load_stage_corners $start_db
read_built_sdc
check_stage constraints {sdc}

set_flow_parasitics
set_clock_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_route_adjustments

foreach corner {slow fast} {
  read_spef -corner $corner ${start_spef}_$corner.spef
}

set start_time [clock seconds]
set block      [ord::get_db_block]
set report     $report_dir/6_eco.rpt
file mkdir $report_dir

proc append_report {text} {
  puts $text
  set stream [open $::report a]
  puts $stream $text
  close $stream
}

tee -file $report          {sta::report_line "release 1.3 final database on its own parasitics"}
tee -file $report -append  {report_worst_slack -max -digits 3}
tee -file $report -append  {report_worst_slack -min -digits 3}

# ----------------------------------------------------------------
# Start state
# ----------------------------------------------------------------

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------
# Names
# ----------------------------------------------------------------

# The database escapes bus brackets in hierarchical names
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name in the start database"
  }
  return $inst
}

proc find_iterm {pin_path} {
  set slash [string last / $pin_path]
  set inst  [find_inst [string range $pin_path 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco2: no pin $pin_path"
  }
  return $iterm
}

proc pin_net {pin_path} {
  set net [[find_iterm $pin_path] getNet]
  if {$net eq "NULL"} {
    error "eco2: $pin_path has no net"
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
# The change
# ----------------------------------------------------------------

# Each gate takes a spare of its kind. An input names the pin that drives
# its net in the 1.3 netlist, or another gate of the change; the loads are
# pins of the 1.3 netlist that move to the gate's output.
#
# The commit condition gains the CRC result: the buffer owner's two commit
# gates take strobe AND CRC good. Buffer 1's gate hangs on a hold buffer
# that also starts the hold chain into the next register's scan input, so
# that gate pin moves and the buffer stays on the strobe. The sequence
# count's enable, the select of its increment multiplexers, takes CRC good
# in place of frame done while a commit is offered. ID bit 8 gains the ID
# read select, which already drives the other ID bits, through a NAND into
# the bit's read multiplexer.
set change {
  commit_nand nand {A {pin u_deframer.commit_valid_reg/Q} B {pin u_deframer.frame_crc_good_reg/Q}}
              {}
  commit_good inv  {A {gate commit_nand}}
              {_40904_/B hold12316/A}
  sequence    mux  {S {pin u_deframer.commit_valid_reg/Q} A0 {pin u_deframer.frame_done_reg/Q} A1 {pin u_deframer.frame_crc_good_reg/Q}}
              {_42053_/S _42441_/S _42442_/S _42443_/B}
  id_nand     nand {A {pin _35124_/Y} B {pin _34851_/Y}}
              {}
  id_select   inv  {A {gate id_nand}}
              {_35125_/B1}
}

# The CRC-good read terms of BUF0_STATUS and BUF1_STATUS take a logic 1
set tied_high {_35230_/A2 _35225_/B1}

# The cells that the change relies on, as synthesis and repair left them
set expected {
  _40904_   sg13g2_nand3_1    hold12316 sg13g2_buf_1
  _42053_   sg13g2_mux2_1     _42441_   sg13g2_mux2_1     _42442_ sg13g2_mux2_1   _42443_ sg13g2_xor2_1
  _35124_   sg13g2_o21ai_1    _34851_   sg13g2_nand2_1    _35125_ sg13g2_o21ai_1
  _35225_   sg13g2_a22oi_1    _35230_   sg13g2_a22oi_1
}
dict for {name master} $expected {
  if {[[[find_inst $name] getMaster] getName] ne $master} {
    error "eco2: $name is not a $master in the start database"
  }
}
foreach {pin net_name} {
  _40904_/B   net11877       hold12316/A commit_valid   _42053_/S frame_done   _42441_/S frame_done
  _42442_/S   frame_done     _42443_/B   frame_done     _34851_/Y _11873_       _35125_/B1 _12098_
  _35230_/A2  {u_register_file.descriptor_crc_good[0]}   _35225_/B1 {u_register_file.descriptor_crc_good[1]}
} {
  if {[[pin_net $pin] getName] ne [string map {[ \\[ ] \\]} $net_name]} {
    error "eco2: $pin is not on $net_name in the start database"
  }
}

# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------

# A spare is free while its output drives nothing and every input sits on
# its cluster's tie net
set spare_masters {nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_2 buf sg13g2_buf_2 mux sg13g2_mux2_1 aoi sg13g2_a21oi_1}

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

set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> row column kind]} {
    continue
  }
  if {[dict exists $spare_masters $kind] && [[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
    error "eco2: spare [$inst getName] is a [[$inst getMaster] getName]"
  }
  dict lappend spares $kind $inst
}
foreach kind {nand inv mux} {
  if {![dict exists $spares $kind]} {
    error "eco2: the start database has no $kind spare"
  }
}

# Joined pins of each gate: its inputs' drivers, its loads, and those of the
# gates that it feeds or that feed it
set joined [dict create]
foreach {gate kind inputs loads} $change {
  set pins {}
  dict for {pin source} $inputs {
    if {[lindex $source 0] eq "pin"} {
      lappend pins [find_iterm [lindex $source 1]]
    }
  }
  foreach load $loads {
    lappend pins [find_iterm $load]
  }
  dict set joined $gate $pins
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

proc distance {inst iterm} {
  lassign [pin_location $iterm] x y
  set box [$inst getBBox]
  set spare_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set spare_y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {(abs($x - $spare_x) + abs($y - $spare_y)) / 1000.0}]
}

# Nearest free spare by the summed distance to the joined pins
set chosen [dict create]
set used   {}
foreach {gate kind inputs loads} $change {
  set best {}
  foreach inst [dict get $spares $kind] {
    if {[lsearch -exact $used $inst] >= 0 || ![spare_is_free $inst]} {
      continue
    }
    set total 0.0
    foreach iterm [dict get $joined $gate] {
      set total [expr {$total + [distance $inst $iterm]}]
    }
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total $inst]
    }
  }
  if {$best eq ""} {
    error "eco2: no free $kind spare for $gate"
  }
  dict set chosen $gate [lindex $best 1]
  lappend used [lindex $best 1]
}

# ----------------------------------------------------------------
# Connections
# ----------------------------------------------------------------

# The router reads the tree's tapered wires as if the wide spacing of their
# non-default rule held along them, and would move hundreds of clock nets and
# their neighbours to clear spacing that the layout already meets. The rules
# keep their nets but take the layers' own spacing for the route, and get
# their spacing back after it.
set rule_spacing {}
set layers [[[ord::get_db] getTech] getLayers]
foreach rule [$block getNonDefaultRules] {
  foreach layer $layers {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      lappend rule_spacing $layer_rule [$layer_rule getSpacing]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}

global_route -start_incremental

set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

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
  set net [odb::dbNet_create $block "eco2_$gate"]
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
    if {[lindex $source 0] eq "pin"} {
      set net [pin_net [lindex $source 1]]
    } else {
      set net [dict get $gate_nets [lindex $source 1]]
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
  puts "eco2: $gate on [$inst getName]"
}

dict for {gate inst} $chosen {
  $inst setDoNotTouch 1
}

# A logic 1 from the nearest tie-high cell that has room under the fanout
# limit, reset ties of registers without a reset among them
set tie_added [dict create]
set tie_rows  {}
foreach pin_path $tied_high {
  set iterm [find_iterm $pin_path]
  set best {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
      continue
    }
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set extra [expr {[dict exists $tie_added [$net getName]] ? [dict get $tie_added [$net getName]] : 0}]
    if {[load_count $net] + $extra >= 8} {
      continue
    }
    set length [distance $inst $iterm]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $inst $net]
    }
  }
  if {$best eq ""} {
    error "eco2: no tie-high cell with room for $pin_path"
  }
  lassign $best length tie net
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  dict incr tie_added [$net getName]
  lappend tie_rows [format "  %-14s %-52s %6.1f um" $pin_path [$tie getName] $length]
}

# ----------------------------------------------------------------
# Net checks
# ----------------------------------------------------------------

# Every touched net keeps a driver and at most eight loads, and none is a
# clock net
set clock_nets [dict create]
foreach port $clock_ports {
  foreach row [dict get [clock_network $port] nets] {
    dict set clock_nets [[lindex $row 0] getName] 1
  }
}
foreach net $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {[load_count $net] > 0 && $drivers != 1} {
    error "eco2: net [$net getName] has $drivers drivers"
  }
  if {[load_count $net] > 8} {
    error "eco2: net [$net getName] has [load_count $net] loads, over the fanout limit of 8"
  }
  if {[dict exists $clock_nets [$net getName]]} {
    error "eco2: net [$net getName] is a clock net"
  }
}

# No moved pin may lead to a scan input: a chain would then shift the
# change's logic and not the register before it
set sequential [concat [flop_masters] sg13g2_slgcp_1]
proc scan_input_behind {inst} {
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
        if {$master in $::sequential || [[$next getMaster] isBlock] || [dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return ""
}
foreach {gate kind inputs loads} $change {
  foreach load $loads {
    set reached [scan_input_behind [[find_iterm $load] getInst]]
    if {$reached ne ""} {
      error "eco2: $load of gate $gate leads to scan input $reached"
    }
  }
}

# ----------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt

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

set held [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [lsearch -exact $touched $net] >= 0} {
    continue
  }
  set holder [odb::dbNet_create $block "eco2_held"]
  set copy   [odb::dbWire_create $holder]
  $copy append [$net getWire]
  $copy detach
  odb::dbNet_destroy $holder
  dict set held [$net getName] [list $copy [wire_path [$net getWire]]]
}

set drc_report $report_dir/6_eco_drc.rpt
set route_options [list \
  -output_drc           $drc_report \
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
  set net [$block findNet $name]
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
set antennas [check_antennas -report_file $report_dir/6_eco_antennas.rpt]
if {$antennas > 0} {
  error "eco2: $antennas nets break an antenna ratio after the route"
}

# ----------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    lappend changed "added $name"
    continue
  }
  if {[dict get $start_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "changed $name"
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $start_insts]} {
  error "eco2: cells added, removed, resized or moved: [lrange $changed 0 20]"
}

write_db $build_dir/6_eco.odb.tmp

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

append_report "\nspares used"
append_report [format "  %-12s %-26s %-16s %s" gate spare master "distance to each joined pin, um"]
foreach {gate kind inputs loads} $change {
  set inst [dict get $chosen $gate]
  set lengths {}
  foreach iterm [dict get $joined $gate] {
    lappend lengths [format "%.1f" [distance $inst $iterm]]
  }
  append_report [format "  %-12s %-26s %-16s %s" $gate [$inst getName] [[$inst getMaster] getName] [join $lengths " "]]
}

append_report "\npins tied high, by the tie cell that drives them"
foreach row $tie_rows {
  append_report $row
}

append_report "\nspares left, by kind and cluster"
set left [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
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

append_report "\nnets touched: [llength $touched]"
foreach net $touched {
  append_report [format "  %-48s %d loads" [$net getName] [load_count $net]]
}
append_report "nets with a non-default rule held aside during the route: [dict size $held]"
append_report "  put back unchanged: $restored"
append_report "  moved by the router: [llength $moved_rule_nets] [join $moved_rule_nets { }]"
append_report "cells added, removed, resized or moved: 0"

puts [format "eco2: %d s" [expr {[clock seconds] - $start_time}]]

check_stage eco {macros supply_pins endpoints clock_cells clock_fanout antenna}
file rename -force $build_dir/6_eco.odb.tmp $build_dir/6_eco.odb
