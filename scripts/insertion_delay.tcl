# ----------------------------------------------------------------
# insertion_delay.tcl  -  core_clk insertion delay over every sink
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] target_common.tcl]

set name      insertion_delay
set limit_ns  2.7
set limit     [format "%.3f ns" $limit_ns]
set odb_file  [flow_setting TARGET_ODB $build_dir/7_final.odb]
set spef_file [flow_setting TARGET_SPEF_SLOW $build_dir/7_final_slow.spef]

require_file $name $limit $odb_file
require_file $name $limit $spef_file
require_file $name $limit $sdc_file

# ----------------------------------------------------------------
# Slow corner, propagated clocks, extracted parasitics
# ----------------------------------------------------------------

if {[catch {load_stage $odb_file} message]} {
  target_error $name $limit "reading $odb_file: $message"
}
set ::clock_tree_built 1
quiet_command $name $limit [list read_sdc $sdc_file]
quiet_command $name $limit [list read_spef $spef_file]

set clock [get_clocks -quiet core_clk]
if {[llength $clock] != 1} {
  target_error $name $limit "the SDC defines no core_clk"
}
if {![get_property $clock is_propagated]} {
  target_error $name $limit "core_clk is not propagated"
}

# ----------------------------------------------------------------
# Clock arrival at every sink
# ----------------------------------------------------------------

# Sinks are the clock pins of registers and SRAMs, not the clock gates inside the tree
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  foreach pin_clock [get_property $pin clocks] {
    if {[get_name $pin_clock] eq "core_clk"} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  target_error $name $limit "no register clock pin on core_clk"
}

set worst_pin   ""
set worst       -1.0
set earliest    1e30
set sram_sinks  0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    target_error $name $limit "no clock arrival at [get_full_name $pin] ($arrival)"
  }
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {$master ne "NULL" && [$master isBlock]} {
    incr sram_sinks
  }
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin [get_full_name $pin]
  }
  set earliest [expr {min($earliest, $arrival)}]
}
if {[llength [block_macros]] > 0 && $sram_sinks == 0} {
  target_error $name $limit "no SRAM clock pin among the core_clk sinks"
}

set detail [format "latest sink %s, earliest %.3f ns, %d sinks with %d SRAM clock pins, slow corner with OCV, %s" \
  $worst_pin $earliest [llength $sinks] $sram_sinks [file tail $spef_file]]
target_result $name [format "%.3f ns" $worst] $limit [expr {$worst <= $limit_ns}] $detail
