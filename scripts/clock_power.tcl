# ----------------------------------------------------------------
# clock_power.tcl  -  clock network power by clock and gate
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

proc fail {reason} {
  puts "clock_power FAIL ($reason)"
  exit 1
}

proc setting {name} {
  return [flow_setting CLOCK_POWER_$name ""]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

set odb_file       [setting ODB]
set spef_file      [setting SPEF]
set activity_file  [setting ACTIVITY]
set reference_odb  [setting REFERENCE_ODB]
set work_dir       [setting WORK]
set scope          [flow_setting CLOCK_POWER_SCOPE power_window_tb/bench/dut]
set windows        [list idle [setting IDLE_VCD] search [setting SEARCH_VCD]]

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

if {$odb_file eq ""} {
  fail "CLOCK_POWER_ODB is not set"
}
if {$activity_file eq ""} {
  fail "CLOCK_POWER_ACTIVITY is not set"
}
set inputs [list $odb_file $activity_file]
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
if {$reference_odb ne ""} {
  lappend inputs $reference_odb
  if {$work_dir eq ""} {
    fail "CLOCK_POWER_WORK is not set, and reference mode writes its gate map there"
  }
}
foreach {window vcd} $windows {
  if {$vcd ne ""} {
    lappend inputs $vcd
  }
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# ----------------------------------------------------------------
# Clock network walk
# ----------------------------------------------------------------

# From each clock port through buffers, inverters and gates. Every cell
# belongs to the domain of the gate above it, or to its clock's ungated
# domain, with its level below that domain's root and its inversion parity.
proc walk_clocks {} {
  global domain
  set block [ord::get_db_block]
  array unset domain
  foreach clock $::clock_ports {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock port $clock has no net"
    }
    set root "$clock ungated"
    set domain($root) [dict create clock $clock parent "" gate "" cells {} sinks {} gates {} macros {} nets {}]
    set queue [list [list [$bterm getNet] $root 1 0]]
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] net key level parity
      set queue [lrange $queue 1 end]
      dict lappend domain($key) nets [$net getName]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        set kind [clock_cell_kind $master]
        switch $kind {
          buffer - inverter {
            set out [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            set loaded [expr {$out ne "" && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1}]
            dict lappend domain($key) cells [list [plain [$inst getName]] [$master getName] $level $parity $loaded]
            if {$loaded} {
              set next [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
              lappend queue [list [$out getNet] $key [expr {$level + 1}] $next]
            }
          }
          gate {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
              continue
            }
            set name [plain [$inst getName]]
            dict lappend domain($key) gates $name
            set domain($name) [dict create clock $clock parent $key gate $name cells {} sinks {} gates {} macros {} nets {}]
            set out [$inst findITerm GCLK]
            if {[$out getNet] ne "NULL"} {
              lappend queue [list [$out getNet] $name 1 0]
            }
          }
          sink {
            if {[$master isBlock]} {
              dict lappend domain($key) macros [plain [$inst getName]]/[[$iterm getMTerm] getName]
            } else {
              dict lappend domain($key) sinks [plain [$inst getName]]/[[$iterm getMTerm] getName]
            }
          }
          default {
            fail "[plain [$inst getName]] ([$master getName]) sits on clock net [$net getName]"
          }
        }
      }
    }
  }
}

# Register and macro names below a domain, nested gates included
proc subtree_sinks {key} {
  global domain
  set names {}
  foreach pin [concat [dict get $domain($key) sinks] [dict get $domain($key) macros]] {
    lappend names [file dirname $pin]
  }
  foreach gate [dict get $domain($key) gates] {
    lappend names {*}[subtree_sinks $gate]
  }
  return $names
}

proc descendants {key} {
  global domain
  set keys [list $key]
  foreach gate [dict get $domain($key) gates] {
    lappend keys {*}[descendants $gate]
  }
  return $keys
}

# ----------------------------------------------------------------
# Reference gate map
# ----------------------------------------------------------------

# Reference mode first runs this script on the reference database alone,
# which writes each gate with the register and macro names below it
if {[flow_setting CLOCK_POWER_ROLE ""] eq "gate_map"} {
  read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_db $odb_file
  walk_clocks
  set stream [open [setting GATE_MAP] w]
  foreach key [array names domain] {
    set gate [dict get $domain($key) gate]
    if {$gate ne ""} {
      puts $stream [list $gate [dict get $domain($key) parent] [lsort -unique [subtree_sinks $key]]]
    }
  }
  close $stream
  puts "gate_map [array size domain] domains"
  exit 0
}

# ----------------------------------------------------------------
# Libraries, database, parasitics and constraints
# ----------------------------------------------------------------

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${single_port_master}_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${two_port_master}_typ_1p20V_25C.lib
read_db $odb_file

read_built_sdc

if {$spef_file ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
  set parasitics "SPEF [file tail $spef_file]"
} else {
  set_flow_parasitics
  set_clock_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set scene [sta::cmd_scene]

walk_clocks
set clock_keys  [lsort [array names domain]]

# ----------------------------------------------------------------
# Groups as sign-off forms them
# ----------------------------------------------------------------

array set group {}
foreach inst [sta::network_leaf_instances] {
  set instance([plain [get_full_name $inst]]) $inst
  set group([plain [get_full_name $inst]]) combinational
}
foreach inst [all_registers -cells] {
  set group([plain [get_full_name $inst]]) sequential
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    set group([plain [get_full_name [$pin instance]]]) clock
  }
}
foreach inst [block_macros] {
  set group([plain [$inst getName]]) macro
}

# ----------------------------------------------------------------
# Activity
# ----------------------------------------------------------------

namespace eval ::so {}
if {[catch {source $activity_file} message]} {
  fail "reading $activity_file: $message"
}
if {[array size ::so::activity] == 0} {
  fail "$activity_file sets no activity"
}

# Pins of the clock network, sink clock pins included
set clock_pins {}
foreach key $clock_keys {
  foreach cell [dict get $domain($key) cells] {
    foreach pin [get_pins -of_objects $instance([lindex $cell 0])] {
      if {[get_property $pin direction] in {input output}} {
        lappend clock_pins [plain [get_full_name $pin]]
      }
    }
  }
  set gate [dict get $domain($key) gate]
  if {$gate ne ""} {
    lappend clock_pins $gate/CLK $gate/GCLK
  }
  lappend clock_pins {*}[dict get $domain($key) sinks] {*}[dict get $domain($key) macros]
}

array set annotated {}
proc annotate {pin name activity} {
  sta::set_power_pin_activity $pin {*}$activity
  set ::annotated($name) 1
}

if {$reference_odb eq ""} {
  set mode "direct"

  # Each pin and port by its own name, as sign-off applies it
  foreach pin [get_pins -hierarchical *] {
    set name [plain [get_full_name $pin]]
    set key  [string map {/ .} $name]
    if {[info exists ::so::activity($key)]} {
      annotate $pin $name $::so::activity($key)
    }
  }
} else {
  set mode "reference [file tail $reference_odb]"

  file mkdir $work_dir
  set gate_map [file join $work_dir gate_map.tcl]
  if {[catch {exec env CLOCK_POWER_ROLE=gate_map CLOCK_POWER_ODB=$reference_odb CLOCK_POWER_GATE_MAP=$gate_map \
                openroad -no_init -no_splash -threads 1 -exit [info script] >& $work_dir/gate_map.log} message]} {
    fail "the gate map of $reference_odb failed, see $work_dir/gate_map.log"
  }

  # Reference gates that hold each register or macro below them
  set stream [open $gate_map]
  while {[gets $stream line] >= 0} {
    lassign $line gate parent names
    set reference_size($gate) [llength $names]
    foreach name $names {
      lappend holders($name) $gate
    }
  }
  close $stream

  # Each gate goes to the reference gate whose register names overlap most
  array set match {}
  set unmatched {}
  set same_name 0
  foreach key $clock_keys {
    set gate [dict get $domain($key) gate]
    if {$gate eq ""} {
      continue
    }
    set names [lsort -unique [subtree_sinks $key]]
    array unset votes
    foreach name $names {
      if {[info exists holders($name)]} {
        foreach holder $holders($name) {
          incr votes($holder)
        }
      }
    }
    set best ""
    set best_overlap 0.0
    foreach holder [array names votes] {
      set overlap [expr {double($votes($holder)) / ([llength $names] + $reference_size($holder) - $votes($holder))}]
      if {$overlap > $best_overlap} {
        set best $holder
        set best_overlap $overlap
      }
    }
    if {$best eq "" || $best_overlap < 0.5} {
      lappend unmatched $gate
      puts [format "match %-40s none       registers %5d" $gate [llength $names]]
      continue
    }
    set match($gate) $best
    if {$best eq $gate} {
      incr same_name
    }
    puts [format "match %-40s %-40s overlap %5.3f registers %5d" $gate $best $best_overlap [llength $names]]
  }
  set gate_count [expr {[array size match] + [llength $unmatched]}]
  puts [format "matched gates %d of %d, %d under the same name" [array size match] $gate_count $same_name]
  if {[llength $unmatched] > 0} {
    fail "[llength $unmatched] of $gate_count gates match no reference gate: [lrange $unmatched 0 4]"
  }

  # Ports, registers, macros and other cells by name, gates by their match
  foreach pin [get_pins -hierarchical *] {
    set name [plain [get_full_name $pin]]
    set inst [file dirname $name]
    if {[info exists match($inst)]} {
      set key [string map {/ .} $match($inst)/[file tail $name]]
    } else {
      set key [string map {/ .} $name]
    }
    if {[info exists ::so::activity($key)]} {
      annotate $pin $name $::so::activity($key)
    }
  }

  # Clock buffers and inverters take the activity of their domain's root
  foreach key $clock_keys {
    set gate [dict get $domain($key) gate]
    set root [expr {$gate eq "" ? [dict get $domain($key) clock] : "[string map {/ .} $match($gate)].GCLK"}]
    if {![info exists ::so::activity($root)]} {
      fail "no activity for $root, the root of $key"
    }
    lassign $::so::activity($root) density duty
    foreach cell [dict get $domain($key) cells] {
      lassign $cell name master level parity
      foreach pin [get_pins -of_objects $instance($name)] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
          continue
        }
        set inverted [expr {$direction eq "output" && [clock_cell_kind [[ord::get_db] findMaster $master]] eq "inverter" ? 1 - $parity : $parity}]
        annotate $pin [plain [get_full_name $pin]] [list $density [expr {$inverted ? 1.0 - $duty : $duty}]]
      }
    }
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
    set annotated($name) 1
  }
}

# Coverage of the clock pins, every gate output and clock port included
set covered 0
foreach name $clock_pins {
  if {[info exists annotated($name)]} {
    incr covered
  }
}
set coverage [expr {100.0 * $covered / max(1, [llength $clock_pins])}]
puts [format "activity whole %s: %d of %d clock pins annotated, %.2f%%" [file tail $activity_file] $covered [llength $clock_pins] $coverage]
if {$coverage < 95.0} {
  fail [format "the activity covers %.2f%% of %d clock pins, under 95%%" $coverage [llength $clock_pins]]
}
foreach key $clock_keys {
  set gate [dict get $domain($key) gate]
  set root [expr {$gate eq "" ? [dict get $domain($key) clock] : "$gate/GCLK"}]
  if {![info exists annotated($root)]} {
    fail "$root has no activity in [file tail $activity_file]"
  }
}

# ----------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------

proc instance_powers {} {
  set powers [dict create]
  foreach name [array names ::instance] {
    dict set powers $name [sta::instance_power $::instance($name) $::scene]
  }
  return $powers
}

# Register clock and output rates of the whole run
proc register_rates {} {
  set rates [dict create]
  foreach key $::clock_keys {
    foreach pin [dict get $::domain($key) sinks] {
      set inst [file dirname $pin]
      set clock_density [lindex [get_property [sta::find_pin $pin] activity] 0]
      set output_density 0.0
      foreach output {Q Q_N} {
        set out [sta::find_pin $inst/$output]
        if {$out ne "NULL" && $out ne ""} {
          set output_density [lindex [get_property $out activity] 0]
          break
        }
      }
      dict set rates $inst [list $clock_density $output_density]
    }
  }
  return $rates
}

set power(whole) [instance_powers]
set rates        [register_rates]
set measured     {whole}

# Each window replaces the whole run's activity, so what the dump lacks stays unset
foreach {window vcd} $windows {
  if {$vcd eq "" || $reference_odb ne ""} {
    continue
  }
  foreach pin [get_pins -hierarchical *] {
    if {[info exists annotated([plain [get_full_name $pin]])]} {
      sta::unset_power_pin_activity $pin
    }
  }
  array unset annotated
  if {[catch {read_vcd -scope $scope $vcd} message]} {
    fail "reading $vcd: $message"
  }
  set covered 0
  foreach name $clock_pins {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne "" && [lindex [get_property $pin activity] 2] in {vcd clock}} {
      incr covered
      set annotated($name) 1
    }
  }
  set coverage [expr {100.0 * $covered / max(1, [llength $clock_pins])}]
  puts [format "activity %s %s: %d of %d clock pins annotated, %.2f%%" $window [file tail $vcd] $covered [llength $clock_pins] $coverage]
  if {$coverage < 95.0} {
    fail [format "the %s window covers %.2f%% of %d clock pins, under 95%%" $window $coverage [llength $clock_pins]]
  }
  set power($window) [instance_powers]
  lappend measured $window
}

# Milliwatts of a list of instances, as {internal switching total}
proc sum_power {window names} {
  set internal 0.0
  set switching 0.0
  set total 0.0
  foreach name $names {
    lassign [dict get $::power($window) $name] cell_internal cell_switching leakage cell_total
    set internal  [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set total     [expr {$total + $cell_total}]
  }
  return [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
}

proc window_columns {names} {
  set columns {}
  foreach window {whole idle search} {
    if {$window in $::measured} {
      append columns [format " %s %8.4f" $window [lindex [sum_power $window $names] 2]]
    } else {
      append columns [format " %s %8s" $window "-"]
    }
  }
  return $columns
}

puts "clock_power database [file tail $odb_file], mode $mode, parasitics $parasitics, typical corner"
if {$reference_odb ne "" || $spef_file eq ""} {
  puts "clock_power note: an estimate on [expr {$spef_file eq "" ? "placement parasitics" : "extracted parasitics"}][expr {$reference_odb eq "" ? "" : " and activity mapped from [file tail $reference_odb]"}]"
}
if {$reference_odb ne ""} {
  puts "clock_power note: the idle and search windows are not measured in reference mode"
}

# ----------------------------------------------------------------
# Table 1, power by group
# ----------------------------------------------------------------

puts ""
puts "# Power by group, mW"
set group_total [dict create]
foreach kind {clock sequential combinational macro} {
  set names [lmap name [array names group] {expr {$group($name) eq $kind ? $name : [continue]}}]
  set figures [sum_power whole $names]
  dict set group_total $kind [lindex $figures 2]
  puts [format "group %-14s instances %6d internal %8.4f switching %8.4f total %8.4f%s" $kind [llength $names] \
    {*}$figures [window_columns $names]]
}
set all_names [array names group]
puts [format "group %-14s instances %6d internal %8.4f switching %8.4f total %8.4f%s" all [llength $all_names] \
  {*}[sum_power whole $all_names] [window_columns $all_names]]

# ----------------------------------------------------------------
# Table 2, clock domains
# ----------------------------------------------------------------

proc domain_names {key} {
  set names [lmap cell [dict get $::domain($key) cells] {lindex $cell 0}]
  set gate [dict get $::domain($key) gate]
  if {$gate ne ""} {
    lappend names $gate
  }
  return $names
}

proc worst_slew {pins} {
  set worst 0.0
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return [expr {$worst * 1e3}]
}

proc net_capacitance {key} {
  set wire 0.0
  set pins 0.0
  foreach name [dict get $::domain($key) nets] {
    set net [sta::find_net [plain $name]]
    if {$net eq "NULL" || $net eq ""} {
      fail "clock net $name is not in the timer"
    }
    set wire [expr {$wire + [$net wire_capacitance $::scene max]}]
    set pins [expr {$pins + [$net pin_capacitance $::scene max]}]
  }
  return [list [expr {$wire * 1e12}] [expr {$pins * 1e12}]]
}

puts ""
puts "# Clock domains: buffers, sinks, capacitance in pF, worst sink slew in ps, power in mW"
set domain_sum 0.0
foreach key $clock_keys {
  set cells [dict get $domain($key) cells]
  set sinks [dict get $domain($key) sinks]
  set gates [dict get $domain($key) gates]
  set macros [dict get $domain($key) macros]
  set loads [llength [lmap cell $cells {expr {[lindex $cell 4] ? [continue] : 1}}]]
  lassign [net_capacitance $key] wire pins
  set names [domain_names $key]
  set domain_sum [expr {$domain_sum + [lindex [sum_power whole $names] 2]}]
  set label [string map {" " _} $key]
  puts [format "domain %-40s clock %-8s parent %-40s buffers %4d loads %3d flops %5d gates %3d macros %2d wire %7.3f pin %7.3f slew %6.1f%s" \
    $label [dict get $domain($key) clock] [expr {[dict get $domain($key) parent] eq "" ? "-" : [string map {" " _} [dict get $domain($key) parent]]}] \
    [llength $cells] $loads [llength $sinks] [llength $gates] [llength $macros] $wire $pins \
    [worst_slew [concat $sinks $macros [lmap gate $gates {expr {"$gate/CLK"}}]]] [window_columns $names]]

  # Buffers by master and level
  array unset count
  foreach cell $cells {
    lassign $cell name master level parity loaded
    incr count([list $master $level [expr {$loaded ? "driving" : "load"}]])
  }
  foreach entry [lsort -index 0 [lsort -integer -index 1 [array names count]]] {
    lassign $entry master level use
    puts [format "cells  %-40s master %-16s level %2d %-7s count %4d" $label $master $level $use $count($entry)]
  }
}

# Sign-off's clock group holds exactly the walked cells and gates, or the tables miss some
set walked {}
foreach key $clock_keys {
  lappend walked {*}[domain_names $key]
}
set walked [lsort -unique $walked]
set outside [lmap name [array names group] {expr {$group($name) eq "clock" && [lsearch -sorted $walked $name] < 0 ? $name : [continue]}}]
set outside_power [lindex [sum_power whole $outside] 2]
puts [format "outside clock group cells not on a walked clock path %d total %8.4f %s" [llength $outside] $outside_power [lrange $outside 0 4]]

# ----------------------------------------------------------------
# Trunk gates and clock totals
# ----------------------------------------------------------------

puts ""
puts "# Trunk gates with every gate below them, and each clock, power in mW"
foreach {unit clock pattern} $trunk_gates {
  set found [lmap key $clock_keys {expr {[dict get $domain($key) parent] eq "$clock ungated" && [regexp $pattern $key] ? $key : [continue]}}]
  if {[llength $found] != 1} {
    fail "trunk gate $unit ($pattern) matches [llength $found] gates on $clock"
  }
  set keys [descendants [lindex $found 0]]
  set names {}
  set buffers 0
  set flops 0
  set macros 0
  set wire 0.0
  set pins 0.0
  foreach key $keys {
    lappend names {*}[domain_names $key]
    incr buffers [llength [dict get $domain($key) cells]]
    incr flops [llength [dict get $domain($key) sinks]]
    incr macros [llength [dict get $domain($key) macros]]
    lassign [net_capacitance $key] key_wire key_pins
    set wire [expr {$wire + $key_wire}]
    set pins [expr {$pins + $key_pins}]
  }
  puts [format "trunk %-10s gate %-32s clock %-8s gates %3d buffers %4d flops %5d macros %2d wire %7.3f pin %7.3f%s" \
    $unit [lindex $found 0] $clock [llength $keys] $buffers $flops $macros $wire $pins [window_columns $names]]
}
set clock_sum 0.0
foreach clock $clock_ports {
  set names {}
  set buffers 0
  set flops 0
  foreach key [descendants "$clock ungated"] {
    lappend names {*}[domain_names $key]
    incr buffers [llength [dict get $domain($key) cells]]
    incr flops [llength [dict get $domain($key) sinks]]
  }
  set clock_sum [expr {$clock_sum + [lindex [sum_power whole $names] 2]}]
  puts [format "clock %-10s gates %3d buffers %4d flops %5d%s" $clock [expr {[llength [descendants "$clock ungated"]] - 1}] \
    $buffers $flops [window_columns $names]]
}

# ----------------------------------------------------------------
# Table 3, registers clocked while their data is held
# ----------------------------------------------------------------

puts ""
puts "# Registers by gate: clock edges and output changes per second over the whole run"
set rows {}
foreach key $clock_keys {
  set registers 0
  set edges 0.0
  set changes 0.0
  foreach pin [dict get $domain($key) sinks] {
    lassign [dict get $rates [file dirname $pin]] clock_density output_density
    incr registers
    set edges   [expr {$edges + $clock_density / 2.0}]
    set changes [expr {$changes + $output_density}]
  }
  if {$registers > 0} {
    lappend rows [list [string map {" " _} $key] $registers $edges $changes]
  }
}
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row label registers edges changes
  set held [expr {$edges > 0 ? 100.0 * (1.0 - min(1.0, $changes / $edges)) : 0.0}]
  puts [format "held %-40s registers %5d edge_rate_mhz %9.3f change_rate_mhz %9.3f per_register_edge_mhz %7.3f unchanged_pct %6.2f" \
    $label $registers [expr {$edges / 1e6}] [expr {$changes / 1e6}] [expr {$edges / 1e6 / $registers}] $held]
}

# ----------------------------------------------------------------
# Result
# ----------------------------------------------------------------

set clock_group [dict get $group_total clock]
set difference [expr {$clock_group > 0 ? 100.0 * ($clock_sum + $outside_power - $clock_group) / $clock_group : 100.0}]
puts ""
if {[llength $outside] > 0 && $outside_power > 0.01 * $clock_group} {
  fail [format "the clock group of %.4f mW has %.4f mW in %d cells off the walked clock paths" $clock_group $outside_power [llength $outside]]
}
if {abs($clock_sum - $clock_group) > 0.01 * $clock_group} {
  fail [format "the clocks add up to %.4f mW against a clock group of %.4f mW" $clock_sum $clock_group]
}
puts [format "clock_power PASS (clock group %.4f mW, clocks add up to %.4f mW, %s, %s)" $clock_group $clock_sum $mode $parasitics]
