# ----------------------------------------------------------------
# check_model.tcl  -  timing models against flat timing in a test top
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow views_common.tcl]

set mode      [flow_setting CHECK_MODE func]
set corner    [flow_setting CHECK_CORNER slow]
set side      [flow_setting CHECK_SIDE model]
set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
set work_dir  [flow_setting CHECK_WORK $views_dir/check_model]
set netlist   [flow_setting CHECK_NETLIST $views_dir/$top_module.v]
set spef      [flow_setting CHECK_SPEF $views_dir/${top_module}_$corner.spef]
file mkdir $work_dir

# Conditions at the block's pins. The nominal one is the specification's
# (sg13g2_buf_4 on every input, clocks included, and 20 fF on every output).
# The weak one drives the data pins by sg13g2_buf_1, the weakest approved
# buffer, gives the clock pins a 0.30 ns slew and every output 0.20 pF, at or
# near the limits that the models state.
set condition [flow_setting CHECK_CONDITION nominal]
set conditions {
  nominal {driver sg13g2_buf_4 clock_slew {}   load 0.020}
  weak    {driver sg13g2_buf_1 clock_slew 0.30 load 0.20}
}
if {![dict exists $conditions $condition]} {
  puts "check_model $mode $corner $condition: FAILED (no such condition)"
  exit 2
}
set data_driver  [dict get $conditions $condition driver]
set clock_slew   [dict get $conditions $condition clock_slew]
set output_load  [dict get $conditions $condition load]
set flat_figures $work_dir/flat_${mode}_${corner}_$condition.txt
set top_verilog  $work_dir/model_top_${mode}_${corner}_${condition}_[pid].v

# How the chip reads the models. "pair" is the reading of the integration
# notes: the late model with -max, the early one with -min, and the chip's
# derates kept off the block's cell. "single" is release 1.1's: one model a
# corner, read for both, under the chip's derates.
set reading   [flow_setting CHECK_READING pair]
set late_lib  [flow_setting CHECK_LATE_LIB  $views_dir/${top_module}_${mode}_${corner}_late.lib]
set early_lib [flow_setting CHECK_EARLY_LIB $views_dir/${top_module}_${mode}_${corner}_early.lib]
set single_lib [flow_setting CHECK_LIB $views_dir/${top_module}_$corner.lib]

# Largest optimism allowed in the model against flat timing: under half the
# specification's 50 ps hold uncertainty
set tolerance_ns 0.020

proc stop {text} {
  puts "check_model $::mode $::corner $::condition: FAILED ($text)"
  exit 2
}

if {$mode ni {func shift}} {
  stop "no mode $mode (func or shift)"
}
if {$side ni {flat model}} {
  stop "no side $side (flat or model)"
}
suppress_msg 1010

# ----------------------------------------------------------------
# Chip constraints of each mode
# ----------------------------------------------------------------

# Periods, setup uncertainty and port budgets of the specification, as the
# chip writes them. Budgets count from the block's mean register arrival.
set periods {
  func  {core_clk 7.518 adc_clk 40.0 fab_clk 20.0}
  shift {core_clk 40.0  adc_clk 40.0 fab_clk 40.0}
}
set uncertainties {
  func  {core_clk 0.226 adc_clk 1.2 fab_clk 0.6}
  shift {core_clk 1.2   adc_clk 1.2 fab_clk 1.2}
}
set hold_uncertainty 0.05
set reset_bound      7.518

# Port groups, with the clock of each port
set groups {
  adc_data    {^adc_data\[}                                                         adc_clk
  ahb_in      {^(ahb_hsel|ahb_hwrite|ahb_hready)$|^ahb_(haddr|htrans|hsize|hwdata)\[}   fab_clk
  fab_rst_n   {^fab_rst_n$}                                                         fab_clk
  ahb_out     {^(ahb_hreadyout|ahb_hrdata\[|ahb_hresp|irq)}                          fab_clk
  mac_in      {^mac_tready$}                                                        core_clk
  mac_out     {^mac_t(data\[|valid|last|user)}                                      core_clk
  scan_in     {^scan_in\[[0-5]\]$}                                                  core_clk
  scan_in     {^scan_in\[6\]$}                                                      adc_clk
  scan_in     {^scan_in\[7\]$}                                                      fab_clk
  scan_out    {^scan_out\[[0-5]\]$}                                                 core_clk
  scan_out    {^scan_out\[6\]$}                                                     adc_clk
  scan_out    {^scan_out\[7\]$}                                                     fab_clk
  core_rst_n  {^core_rst_n$}                                                        core_clk
  adc_rst_n   {^adc_rst_n$}                                                         adc_clk
  held        {^scan_(en|mode)$}                                                    none
}
set group_order {adc_data ahb_in fab_rst_n ahb_out mac_in mac_out scan_in scan_out core_rst_n adc_rst_n}

# Checks that neither side times, with the reason that the integration notes
# give. Any other check without a path fails.
set untimed_reasons {
  {^(ahb_haddr\[[01]\]|ahb_htrans\[0\]|ahb_hwdata\[(2[4-9]|3[01])\])$} {setup hold} {func shift}
      "inputs that the block does not read"
  {^(core_rst_n|adc_rst_n)$} {hold} {func}
      "asynchronous resets, no removal against the pin by the reset rule"
  {^(core_rst_n|adc_rst_n|fab_rst_n)$} {setup hold} {shift}
      "resets held at 1 by case analysis in shift"
}

proc untimed_reason {bit check} {
  foreach {pattern checks modes reason} $::untimed_reasons {
    if {[regexp $pattern $bit] && $check in $checks && $::mode in $modes} {
      return $reason
    }
  }
  return ""
}

proc port_group {port} {
  foreach {group pattern clock} $::groups {
    if {[regexp $pattern $port]} {
      return [list $group $clock]
    }
  }
  if {$port in $::clock_ports} {
    return [list clock $port]
  }
  stop "port $port belongs to no group"
}

# Budget of a group in a mode, ns; 16 ns for every port in shift
proc port_budget {group clock} {
  if {$::mode eq "shift"} {
    return 16.0
  }
  switch $group {
    adc_data  { return 18.0 }
    ahb_in    -
    fab_rst_n -
    ahb_out   { return 10.0 }
    mac_in    -
    mac_out   { return 3.0 }
    scan_in   -
    scan_out  { return [dict get {core_clk 3.0 adc_clk 16.0 fab_clk 8.0} $clock] }
    default   { return 0.0 }
  }
}

# Ports that the mode holds by case analysis, with their value
proc held_value {group} {
  if {$group eq "held"} {
    return [expr {$::mode eq "shift" ? 1 : 0}]
  }
  if {$::mode eq "shift" && $group in {core_rst_n adc_rst_n fab_rst_n}} {
    return 1
  }
  return ""
}

# ----------------------------------------------------------------
# Test top
# ----------------------------------------------------------------

# Every data input is driven by a register of the top through the
# condition's driver, and every output ends at a register of the top and
# takes the condition's load. The
# registers' clocks enter at ports of their own, one for each group and
# clock, whose source latency places the budget. The block's clock pins are
# driven from the clock ports alone, and the mode pins from ports too.
proc netlist_ports {} {
  set stream [open $::netlist]
  set ports {}
  set in_module 0
  while {[gets $stream line] >= 0} {
    if {[regexp "^module $::top_module \\(" $line]} {
      set in_module 1
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);\s*$} $line -> direction high low name]} {
      if {$direction eq "inout" || ($high ne "" && $low != 0)} {
        stop "port $name of the netlist is not modelled here"
      }
      lappend ports [list $name $direction $high]
    } elseif {$in_module && [llength $ports] && ![regexp {^\s*(input|output)\s} $line]} {
      break
    }
  }
  close $stream
  if {[llength $ports] == 0} {
    stop "no ports of $::top_module in $::netlist"
  }
  return $ports
}

# A port's bits, most significant first
proc port_bits {name high} {
  if {$high eq ""} {
    return [list $name]
  }
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Bits of each port with their group, clock and the top's register index
proc plan_top {ports} {
  set ::top_pins [dict create]
  set ::sources  [dict create]
  set ::kept     $::clock_ports
  set index 0
  foreach port $ports {
    lassign $port name direction high
    set bits [port_bits $name $high]
    foreach bit $bits {
      lassign [port_group $bit] group clock
      if {$group eq "held"} {
        lappend ::kept $bit
      }
      if {$group in {clock held}} {
        continue
      }
      set role [expr {$direction eq "input" ? "launch" : "capture"}]
      set source ${role}_${group}_$clock
      dict set ::sources $source [list $role $group $clock]
      dict set ::top_pins $bit [list $index $direction $group $clock]
      incr index
    }
  }
}

# The top's own cells, each on the net given for its block pin
proc top_cells {net_of} {
  set lines {}
  dict for {bit setting} $::top_pins {
    lassign $setting index direction group clock
    set role [expr {$direction eq "input" ? "launch" : "capture"}]
    set source ${role}_${group}_$clock
    set net [{*}$net_of $bit $index]
    if {$direction eq "input"} {
      lappend lines "  wire q_$index;" \
                    "  sg13g2_dfrbp_1 launch_$index (.CLK($source), .Q(q_$index));" \
                    "  $::data_driver drive_$index (.A(q_$index), .X($net));"
    } else {
      lappend lines "  sg13g2_dfrbp_1 capture_$index (.CLK($source), .D($net));"
    }
  }
  return $lines
}

# Model side: the block as one instance of the model, its pins on nets data_N
proc write_model_top {ports} {
  set connections {}
  foreach port $ports {
    lassign $port name direction high
    set nets {}
    set bits [port_bits $name $high]
    foreach bit $bits {
      if {[dict exists $::top_pins $bit]} {
        lappend nets data_[lindex [dict get $::top_pins $bit] 0]
      } else {
        lappend nets $bit
      }
    }
    if {$high eq ""} {
      lappend connections ".$name\([lindex $nets 0]\)"
    } else {
      lappend connections ".$name\(\{[join $nets {, }]\}\)"
    }
  }
  set top_ports [concat $::kept [dict keys $::sources]]
  set stream [open $::top_verilog.tmp w]
  puts $stream "// Test top of scripts/check_model.tcl around the model of $::top_module"
  puts $stream "module model_top ([join $top_ports {, }]);"
  foreach port $top_ports {
    puts $stream "  input $port;"
  }
  dict for {bit setting} $::top_pins {
    puts $stream "  wire data_[lindex $setting 0];"
  }
  puts $stream "  $::top_module u_block ([join $connections {, }]);"
  puts $stream [join [top_cells {apply {{bit index} {return data_$index}}}] "\n"]
  puts $stream "endmodule"
  close $stream
  file rename -force $::top_verilog.tmp $::top_verilog
}

# Flat side: the routed netlist becomes the top itself, with the top's cells
# on its port nets, so that each port net's parasitics reach the top's pin.
# In the parasitics every such port becomes the pin of the top's cell on it,
# and an output's node takes the rest of the condition's load.
proc write_flat_top {flat_netlist flat_spef} {
  set net_of {apply {{bit index} {return $bit}}}
  set new_ports [concat $::kept [dict keys $::sources]]

  set in_stream  [open $::netlist]
  set out_stream [open $flat_netlist.tmp w]
  set state header
  while {[gets $in_stream line] >= 0} {
    switch $state {
      header {
        if {[string match "*);*" $line]} {
          puts $out_stream "module model_top ([join $new_ports {, }]);"
          foreach port [dict keys $::sources] {
            puts $out_stream " input $port;"
          }
          set state ports
        }
        continue
      }
      ports {
        if {[regexp {^\s*(input|output)\s+(?:(\[\d+:\d+\])\s+)?(\w+);\s*$} $line -> direction range name]} {
          if {$name ni $::kept} {
            set line " wire $range $name;"
          }
        } else {
          set state body
        }
      }
      body {
        if {[regexp {^endmodule} $line]} {
          puts $out_stream [join [top_cells $net_of] "\n"]
          set state done
        }
      }
    }
    puts $out_stream $line
  }
  close $in_stream
  close $out_stream
  if {$state ne "done"} {
    stop "unexpected structure of $::netlist (stopped in $state)"
  }

  # Port nodes of the parasitics
  set register_cap [get_property [lindex [get_lib_pins */sg13g2_dfrbp_1/D] 0] capacitance]
  set renamed [dict create]
  dict for {bit setting} $::top_pins {
    lassign $setting index direction
    dict set renamed $bit [expr {$direction eq "input" ? "drive_$index:X" : "capture_$index:D"}]
  }
  set in_stream  [open $::spef]
  set out_stream [open $flat_spef.tmp w]
  set section head
  set loaded 0
  while {[gets $in_stream line] >= 0} {
    if {$section eq "head" && [string match "*PORTS*" $line]} {
      set section ports
    } elseif {$section eq "ports" && [string match "*D_NET *" $line]} {
      set section nets
    }
    if {$section eq "head"} {
      regsub {^\*DESIGN ".*"$} $line {*DESIGN "model_top"} line
    } elseif {$section eq "ports"} {
      set name [lindex [split [string trim $line] " "] 0]
      if {[dict exists $renamed $name]} {
        continue
      }
    } else {
      set tokens [split $line " "]
      if {[lindex $tokens 0] eq "*P" && [dict exists $renamed [lindex $tokens 1]]} {
        set pin [dict get $renamed [lindex $tokens 1]]
        set line [expr {[string match drive_* $pin] ? "*I $pin O *D $::data_driver" : "*I $pin I *D sg13g2_dfrbp_1"}]
      } else {
        set changed 0
        set tokens [lmap token $tokens {
          if {[dict exists $renamed $token]} {
            incr changed
            dict get $renamed $token
          } else {
            set token
          }
        }]
        if {$changed} {
          if {[llength $tokens] == 3 && [string match capture_*:D [lindex $tokens 1]]} {
            lset tokens 2 [expr {[lindex $tokens 2] + $::output_load - $register_cap}]
            incr loaded
          }
          set line [join $tokens " "]
        }
      }
    }
    puts $out_stream $line
  }
  close $in_stream
  close $out_stream
  set outputs [llength [lsearch -all -glob [dict values $renamed] capture_*]]
  if {$loaded != $outputs} {
    stop "the output load went onto $loaded of $outputs output nodes of $::spef"
  }
  file rename -force $flat_netlist.tmp $flat_netlist
  file rename -force $flat_spef.tmp $flat_spef
}

# Register clock arrival at the block's registers, the mean of early and
# late over every register on the clock, macros left out
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    if {[regexp {^(launch|capture)_\d+/} $name] || [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      continue
    }
    set total [expr {$total + ($late + $early) / 2.0}]
    incr count
  }
  if {$count == 0} {
    stop "no register of the block on $clock"
  }
  return [expr {$total / $count}]
}

proc apply_constraints {} {
  foreach clock $::clock_ports {
    set clock_sources [list $clock]
    dict for {source setting} $::sources {
      if {[lindex $setting 2] eq $clock} {
        lappend clock_sources $source
      }
    }
    create_clock -name $clock -period [dict get $::periods $::mode $clock] [get_ports $clock_sources]
    set_clock_uncertainty -setup [dict get $::uncertainties $::mode $clock] [get_clocks $clock]
    set_clock_uncertainty -hold $::hold_uncertainty [get_clocks $clock]
  }
  set_propagated_clock [all_clocks]

  # The chip's clock buffers drive the clock pins, or the condition's slew
  set inputs [all_inputs]
  if {$::clock_slew ne ""} {
    set inputs [lmap port $inputs {expr {[get_name $port] in $::clock_ports ? [continue] : $port}}]
    set_input_transition $::clock_slew [get_ports $::clock_ports]
  }
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs

  # Mode pins and held resets
  dict for {bit setting} $::top_pins {
    lassign $setting index direction group clock
    set value [held_value $group]
    if {$value ne ""} {
      set_case_analysis $value [get_pins drive_$index/X]
    }
  }
  foreach bit {scan_en scan_mode} {
    set_case_analysis [held_value held] [get_ports $bit]
  }
}

# Launch late at the budget and early at the mean edge; capture early at the
# budget and late at the mean edge
proc apply_budgets {means} {
  dict for {source setting} $::sources {
    lassign $setting role group clock
    set mean   [dict get $means $clock]
    set budget [port_budget $group $clock]
    if {$role eq "launch"} {
      set_clock_latency -source -late  [expr {$mean + $budget}] [get_ports $source]
      set_clock_latency -source -early $mean [get_ports $source]
    } else {
      set_clock_latency -source -late  $mean [get_ports $source]
      set_clock_latency -source -early [expr {$mean - $budget}] [get_ports $source]
    }
  }
}

# The chip's 5% OCV on cells and wires
proc apply_derates {early late} {
  set_timing_derate -early $early -cell_delay
  set_timing_derate -late  $late  -cell_delay
  set_timing_derate -early $early -net_delay
  set_timing_derate -late  $late  -net_delay
}

# The rules of the integration notes for the asynchronous resets: the bound
# of one core period from the chip's reset source through the pin, and no
# removal against it
proc apply_reset_rule {} {
  if {$::mode ne "func"} {
    return
  }
  foreach port {core_rst_n adc_rst_n} {
    if {$::side eq "model"} {
      set pin [get_pins u_block/$port]
    } else {
      set pin [get_pins drive_[lindex [dict get $::top_pins $port] 0]/X]
    }
    set_max_delay -ignore_clock_latency $::reset_bound -through $pin
    set_false_path -hold -through $pin
  }
}

# Worst setup and hold slack through each port of the block, at the top's own
# pin next to it, ns; none where nothing is timed
proc port_slacks {} {
  set figures {}
  dict for {bit setting} $::top_pins {
    lassign $setting index direction
    set pin [expr {$direction eq "input" ? "drive_$index/X" : "capture_$index/D"}]
    # The pin's own slack property read up to 0.2 ns above the worst path
    # through it (hold, mac_tready), so the paths are searched
    foreach {check delay} {setup max hold min} {
      set value none
      foreach path [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1] {
        if {[$path is_unconstrained]} {
          continue
        }
        set slack [get_property $path slack]
        if {$value eq "none" || $slack < $value} {
          set value $slack
        }
      }
      if {$value ne "none"} {
        set value [format %.4f $value]
      }
      dict set figures $bit $check $value
    }
  }
  return $figures
}

# Full paths through the ports named in CHECK_REPORT, for a diagnosis
proc report_ports {} {
  foreach bit [flow_setting CHECK_REPORT ""] {
    if {![dict exists $::top_pins $bit]} {
      stop "CHECK_REPORT names $bit, which is no timed port"
    }
    lassign [dict get $::top_pins $bit] index direction
    set pin [expr {$direction eq "input" ? "drive_$index/X" : "capture_$index/D"}]
    puts "Paths through $bit ($::side side)"
    foreach delay {max min} {
      report_checks -through [get_pins $pin] -path_delay $delay -format full_clock_expanded -digits 3
    }
  }
}

# ----------------------------------------------------------------
# Flat side: the routed netlist and its parasitics in the test top
# ----------------------------------------------------------------

set ::top_pins [dict create]

if {$side eq "flat"} {
  foreach file [list $netlist $spef] {
    if {![file readable $file]} {
      stop "$file is missing"
    }
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  plan_top [netlist_ports]
  set flat_netlist $work_dir/flat_${mode}_${corner}_${condition}_[pid].v
  set flat_spef    $work_dir/flat_${mode}_${corner}_${condition}_[pid].spef
  write_flat_top $flat_netlist $flat_spef
  read_verilog $flat_netlist
  link_design model_top
  read_spef $flat_spef
  file delete $flat_netlist $flat_spef
  apply_constraints

  # The chip balances its tree to the nominal mean, which the notes give
  apply_derates 1.0 1.0
  set means {}
  foreach clock $clock_ports {
    dict set means $clock [mean_arrival $clock]
  }
  apply_budgets $means
  apply_derates 0.95 1.05
  apply_reset_rule

  report_ports
  set stream [open $flat_figures.tmp w]
  dict for {clock mean} $means {
    puts $stream [list mean_arrival $clock [format %.4f $mean]]
  }
  dict for {bit checks} [port_slacks] {
    dict for {check value} $checks {
      puts $stream [list $bit $check $value]
    }
  }
  close $stream
  file rename -force $flat_figures.tmp $flat_figures
  puts "check_model $mode $corner $condition: flat figures in $flat_figures"
  exit 0
}

# ----------------------------------------------------------------
# Model side: the same top around the timing models
# ----------------------------------------------------------------

foreach file [list $flat_figures $netlist] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}
set flat  [dict create]
set means [dict create]
set stream [open $flat_figures]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 3 && [lindex $line 0] eq "mean_arrival"} {
    dict set means [lindex $line 1] [lindex $line 2]
  } elseif {[llength $line] == 3 && [lindex $line 1] in {setup hold}} {
    dict set flat [lindex $line 0] [lindex $line 1] [lindex $line 2]
  } elseif {[string trim $line] ne ""} {
    stop "unparsed line in $flat_figures: $line"
  }
}
close $stream
if {[dict size $means] != [llength $clock_ports] || [dict size $flat] == 0} {
  stop "$flat_figures lacks the mean arrivals or the port slacks"
}

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
switch $reading {
  pair {
    foreach file [list $late_lib $early_lib] {
      if {![file readable $file]} {
        stop "$file is missing"
      }
    }
    read_liberty -max $late_lib
    read_liberty -min $early_lib
    set model_files "[file tail $late_lib] (-max), [file tail $early_lib] (-min)"
  }
  single {
    if {![file readable $single_lib]} {
      stop "$single_lib is missing"
    }
    read_liberty $single_lib
    set model_files [file tail $single_lib]
  }
  default {
    stop "no reading $reading (pair or single)"
  }
}

# The top's port list and register names follow the netlist, as on the flat side
plan_top [netlist_ports]
write_model_top [netlist_ports]
read_verilog $top_verilog
file delete $top_verilog
link_design model_top

apply_constraints
apply_budgets $means
apply_derates 0.95 1.05

# Outputs take the condition's load, the register pin included
set register_cap [get_property [lindex [get_lib_pins */sg13g2_dfrbp_1/D] 0] capacitance]
dict for {bit setting} $top_pins {
  lassign $setting index direction
  if {$direction eq "output"} {
    set_load [expr {$output_load - $register_cap}] [get_nets data_$index]
  }
}

if {$reading eq "pair"} {
  set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
  set_timing_derate -cell_delay -late  1.0 [get_cells u_block]
  set_timing_derate -cell_check -early 1.0 [get_cells u_block]
  set_timing_derate -cell_check -late  1.0 [get_cells u_block]
  apply_reset_rule
}
report_ports
set model [port_slacks]

# ----------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------

set rows [dict create]
set failures {}
set unconstrained {}
set model_only {}
set untimed [dict create]
set not_timed {}
set compared 0
dict for {bit setting} $top_pins {
  lassign $setting index direction group clock
  foreach check {setup hold} {
    set flat_value  [dict get $flat $bit $check]
    set model_value [dict get $model $bit $check]
    if {$flat_value eq "none" && $model_value eq "none"} {
      set reason [untimed_reason $bit $check]
      if {$reason eq ""} {
        lappend not_timed "$bit $check"
      } else {
        dict lappend untimed $reason "$bit $check"
      }
      continue
    }
    if {$model_value eq "none"} {
      lappend unconstrained "$bit $check (flat slack $flat_value ns)"
      continue
    }
    if {$flat_value eq "none"} {
      lappend model_only "$bit $check (model slack $model_value ns)"
      continue
    }
    incr compared
    set optimism [expr {$model_value - $flat_value}]
    if {$optimism > $tolerance_ns} {
      lappend failures [format "%s %s %s: model %+.3f ns, flat %+.3f ns, model optimistic by %.3f ns" \
        $group $bit $check $model_value $flat_value $optimism]
    }
    set row [list $group $clock $check]
    if {![dict exists $rows $row]} {
      dict set rows $row [list 0 $flat_value $model_value -1e9 "" -1e9 ""]
    }
    lassign [dict get $rows $row] count worst_flat worst_model pessimism pessimism_port worst_optimism optimism_port
    incr count
    set worst_flat  [expr {min($worst_flat, $flat_value)}]
    set worst_model [expr {min($worst_model, $model_value)}]
    if {-$optimism > $pessimism} {
      set pessimism [expr {-$optimism}]
      set pessimism_port $bit
    }
    if {$optimism > $worst_optimism} {
      set worst_optimism $optimism
      set optimism_port $bit
    }
    dict set rows $row [list $count $worst_flat $worst_model $pessimism $pessimism_port $worst_optimism $optimism_port]
  }
}

puts [format "Models %s against flat timing, mode %s, %s corner, %s condition, reading %s" \
  $model_files $mode $corner $condition $reading]
puts "Worst slack in ns through the block's ports in the test top, and the model's slack less the flat slack"
puts "over the group, lowest (most pessimistic) and highest (most optimistic), each with its port"
puts [format "%-10s %-8s %-6s %5s %9s %9s %9s %-15s %9s %s" group clock check ports flat model lowest port highest port]
foreach group $group_order {
  foreach clock $clock_ports {
    foreach check {setup hold} {
      set row [list $group $clock $check]
      if {![dict exists $rows $row]} {
        continue
      }
      lassign [dict get $rows $row] count worst_flat worst_model pessimism pessimism_port optimism optimism_port
      puts [format "%-10s %-8s %-6s %5d %+9.3f %+9.3f %+9.3f %-15s %+9.3f %s" $group $clock $check $count \
        $worst_flat $worst_model [expr {-$pessimism}] $pessimism_port $optimism $optimism_port]
    }
  }
}
puts "held by case analysis at the chip: scan_en, scan_mode"
dict for {reason checks} $untimed {
  puts "not timed, flat or model, [llength $checks] checks: $reason ([lindex $checks 0] ...)"
}
foreach item $model_only {
  puts "timed by the model alone: $item"
}
foreach item $unconstrained {
  puts "FAIL unconstrained at the chip: $item"
}
foreach item $not_timed {
  puts "FAIL not timed, flat or model, and no reason listed: $item"
}
foreach item $failures {
  puts "FAIL $item"
}

set failed [expr {[llength $failures] + [llength $unconstrained] + [llength $not_timed]}]
set verdict [expr {$failed == 0 && $compared > 0 ? "PASSED" : "FAILED"}]
puts [format "check_model %s %s %s: %s (%d of %d checks optimistic by more than %.0f ps, %d unconstrained at the chip, %d not timed)" \
  $mode $corner $condition $verdict [llength $failures] $compared [expr {$tolerance_ns * 1000}] [llength $unconstrained] [llength $not_timed]]
exit [expr {$verdict eq "PASSED" ? 0 : 1}]
