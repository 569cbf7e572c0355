# ----------------------------------------------------------------
# check_model.tcl  -  timing model arcs against the routed block
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow views_common.tcl]

set corner    [flow_setting CHECK_CORNER slow]
set side      [flow_setting CHECK_SIDE model]
set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
set model_lib [flow_setting CHECK_MODEL_LIB $views_dir/${top_module}_$corner.lib]
set model_lef [flow_setting CHECK_MODEL_LEF $views_dir/$top_module.lef]
set work_dir  [flow_setting CHECK_WORK $views_dir/check_model]
set block_figures $work_dir/block_$corner.txt
file mkdir $work_dir

# Largest difference allowed between an arc of the model and the block: under
# half the specification's 50 ps hold uncertainty, so that an error of the
# model cannot take up the chip's hold margin
set tolerance_ns 0.020

proc stop {text} {
  puts "check_model $::corner: FAILED ($text)"
  exit 2
}

# ----------------------------------------------------------------
# Port quantities
# ----------------------------------------------------------------

# Every figure counts from the clock's edge at the block's clock port, and
# every input port is driven by sg13g2_buf_4 as the specification gives it.
# Input setup is the data delay from the port, its driver included, to the
# register less the capture clock's delay plus the setup time, as
# write_timing_model forms it, and input hold the capture clock's delay plus
# the hold time less the data delay. Clock to output is the late or early
# arrival at the port. select names the paths through the port, in the block
# or in the test top, and pin_name the point where the data delay starts or
# the arrival is read.
proc port_figure {kind pin_name select} {
  set delay [expr {$kind in {setup late} ? "max" : "min"}]
  set worst ""
  foreach edge {rise fall} {
    set paths [find_timing_paths {*}[string map [list EDGE $edge] $select] -path_delay $delay \
                 -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      if {[$path is_path_delay] || [$path is_unconstrained]} {
        return bounded
      }
      set arrival ""
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
          set arrival [get_property $point arrival]
        }
      }
      if {$arrival eq ""} {
        continue
      }
      # The path's own methods give seconds, its properties ns
      set data  [expr {[$path data_arrival_time] * 1e9 - $arrival}]
      set clock [expr {[$path target_clk_delay] * 1e9}]
      set check [expr {[$path margin] * 1e9}]
      switch $kind {
        setup { set value [expr {$data - $clock + $check}] }
        hold  { set value [expr {$clock + $check - $data}] }
        late  -
        early { set value $arrival }
      }
      if {$worst eq "" || ($kind eq "early" ? $value < $worst : $value > $worst)} {
        set worst $value
      }
    }
  }
  return $worst
}

set kinds {setup "setup" hold "hold" late "clock to output"}

# ----------------------------------------------------------------
# Block side: routed database, this corner alone
# ----------------------------------------------------------------

if {$side eq "block"} {
  foreach file [list $build_dir/7_final.odb $build_dir/7_final_$corner.spef $sdc_file] {
    if {![file readable $file]} {
      stop "$file is missing"
    }
  }
  load_corner $build_dir/7_final.odb $corner
  read_spef $build_dir/7_final_$corner.spef
  set ::clock_tree_built 1
  read_sdc $sdc_file

  # With the derates of the constraints first, for the OCV that the model
  # leaves out, then nominal, as write_timing_model times the block
  set stream [open $block_figures.tmp w]
  foreach condition {ocv nominal} {
    if {$condition eq "nominal"} {
      set_timing_derate -early 1.0
      set_timing_derate -late  1.0
    }
    foreach port [get_ports *] {
      set name [get_name $port]
      if {$name in $clock_ports} {
        continue
      }
      foreach clock $clock_ports {
        if {[get_property $port direction] eq "input"} {
          set select [list -EDGE_from $port -to [get_clocks $clock]]
          set figure_kinds {setup hold}
        } elseif {$condition eq "nominal"} {
          set select [list -EDGE_to $port -from [get_clocks $clock]]
          set figure_kinds {late early}
        } else {
          continue
        }
        foreach kind $figure_kinds {
          set value [port_figure $kind [get_name $port] $select]
          if {$value ne ""} {
            puts $stream [list $name $clock $kind $condition $value]
          }
        }
      }
    }
  }

  # The chip balances its registers to the block's own, as the budgets assume
  foreach clock $clock_ports {
    puts $stream [list mean_arrival $clock [mean_clock_arrival $clock]]
  }
  close $stream
  file rename -force $block_figures.tmp $block_figures
  puts "check_model $corner: block figures in $block_figures"
  exit 0
}

# ----------------------------------------------------------------
# Model side: test top around the abstract and the Liberty
# ----------------------------------------------------------------

foreach file [list $model_lib $model_lef $block_figures] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# Figures of the block, measured by the block side of this script
set block [dict create]
set mean_arrival [dict create]
set stream [open $block_figures]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 5} {
    lassign $line port clock kind condition value
    dict set block $condition [list $port $clock $kind] $value
  } elseif {[llength $line] == 3 && [lindex $line 0] eq "mean_arrival"} {
    dict set mean_arrival [lindex $line 1] [lindex $line 2]
  } elseif {[string trim $line] ne ""} {
    stop "unparsed line in $block_figures: $line"
  }
}
close $stream
if {![dict exists $block nominal] || ![dict exists $block ocv]} {
  stop "$block_figures lacks the nominal or the OCV figures"
}
if {[dict size $mean_arrival] != [llength $clock_ports]} {
  stop "$block_figures lacks the mean clock arrivals"
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $model_lef
read_liberty [lindex [corner_libs $corner] 0]
read_liberty $model_lib

set model [lindex [get_lib_cells -quiet */$top_module] 0]
if {$model eq ""} {
  stop "no cell $top_module in $model_lib"
}
set library_name [get_name [$model liberty_library]]
if {$library_name ne "${top_module}_$corner"} {
  stop "library $library_name in $model_lib, expected ${top_module}_$corner"
}

# Arcs of the model by port and clock
set model_arcs {}
foreach arc_set [$model timing_arc_sets] {
  set from [$arc_set from]
  if {$from eq "NULL"} {
    continue
  }
  set port  [[$arc_set to] name]
  set clock [$from name]
  switch [$arc_set role] {
    setup - recovery { set kinds_here setup }
    hold - removal   { set kinds_here hold }
    "Reg Clk to Q"   { set kinds_here {late early} }
    default          { stop "unexpected arc [$arc_set role] from $clock to $port" }
  }
  foreach kind $kinds_here {
    dict set model_arcs [list $port $clock $kind] 1
  }
}
if {[dict size $model_arcs] == 0} {
  stop "the model has no arc"
}

# ----------------------------------------------------------------
# Test top
# ----------------------------------------------------------------

# The block's inputs are ports of the top, driven by sg13g2_buf_4 as the
# block's constraints drive them, so that both count the driver alike. Each
# timed output ends at a register of the top on the output's clock. The
# block's clock pins have a top port each to themselves, so that their driver
# sees the load of the block's own port, and the registers take their clock
# from other ports, one for each budget, whose source latency carries it.
set register sg13g2_dfrbp_1
set periods  {core_clk 7.518 adc_clk 40.0 fab_clk 20.0}
set budgets {
  {^adc_data}                    adc_clk  18.0
  {^(ahb_|irq$|fab_rst_n$)}      fab_clk  10.0
  {^mac_}                        core_clk  3.0
  {^scan_(in|out)\[[0-5]\]$}     core_clk  3.0
  {^scan_(in|out)\[6\]$}         adc_clk  16.0
  {^scan_(in|out)\[7\]$}         fab_clk   8.0
}

proc port_budget {port clock} {
  foreach {pattern budget_clock budget} $::budgets {
    if {[regexp $pattern $port] && $budget_clock eq $clock} {
      return $budget
    }
  }
  return 0.0
}

set inputs    {}
set registers {}
set sources   {}
foreach key [lsort [dict keys $model_arcs]] {
  lassign $key port clock
  set budget [port_budget $port $clock]
  if {[get_property [lindex [get_lib_pins */$top_module/$port] 0] direction] eq "input"} {
    dict set inputs $port [list $clock $budget]
  } elseif {![dict exists $registers $port]} {
    set source ${clock}_capture[string map {. _} $budget]
    dict set sources $source [list $clock $budget]
    dict set registers $port [list $source r_[dict size $registers]]
  }
}

# Ports of the model by name, with the range of a bus
set signals [dict create]
foreach lib_port [get_lib_pins */$top_module/*] {
  set name [get_name $lib_port]
  set direction [expr {[get_property $lib_port direction] eq "input" ? "input" : "wire"}]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set width [expr {$bit + 1}]
    if {[dict exists $signals $bus]} {
      set width [expr {max($width, [lindex [dict get $signals $bus] 1])}]
    }
    dict set signals $bus [list $direction $width]
  } elseif {$name ni $clock_ports} {
    dict set signals $name [list $direction 0]
  }
}

set verilog $work_dir/model_top_$corner.v
set stream [open $verilog w]
set top_ports [concat $clock_ports [dict keys $sources]]
dict for {name setting} $signals {
  if {[lindex $setting 0] eq "input"} {
    lappend top_ports $name
  }
}
puts $stream "module model_top ([join $top_ports {, }]);"
foreach port [concat $clock_ports [dict keys $sources]] {
  puts $stream "  input $port;"
}
dict for {name setting} $signals {
  lassign $setting direction width
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $stream "  $direction $range$name;"
}
set pins [lmap name [concat $clock_ports [dict keys $signals]] {string cat ".$name\($name\)"}]
puts $stream "  $top_module u_block ([join $pins {, }]);"
dict for {port setting} $registers {
  lassign $setting source register_name
  puts $stream "  $register $register_name (.CLK($source), .D($port));"
}
puts $stream "endmodule"
close $stream

read_verilog $verilog
link_design model_top

# ----------------------------------------------------------------
# Test top constraints
# ----------------------------------------------------------------

# Clocks of the specification, driven as the block's constraints drive them
foreach clock $clock_ports {
  set clock_sources [list $clock]
  dict for {source setting} $sources {
    if {[lindex $setting 0] eq $clock} {
      lappend clock_sources $source
    }
  }
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock_sources]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Budgets count from the block's mean register arrival, as the chip's tree is
# balanced to it: late at launch and early at capture, none the other way
dict for {port setting} $inputs {
  lassign $setting clock budget
  set mean [dict get $mean_arrival $clock]
  set_input_delay -clock $clock -max [expr {$mean + $budget}] [get_ports $port]
  set_input_delay -clock $clock -min $mean [get_ports $port]
}
dict for {source setting} $sources {
  lassign $setting clock budget
  set mean [dict get $mean_arrival $clock]
  set_clock_latency -source -late  $mean [get_ports $source]
  set_clock_latency -source -early [expr {$mean - $budget}] [get_ports $source]
}

# No derates: write_timing_model leaves them out, so the model's delays are
# nominal and the block is compared without them too

# Outputs see the block's 20 fF, the register pin included
set register_pin_cap [get_property [lindex [get_lib_pins */$register/D] 0] capacitance]
foreach port [dict keys $registers] {
  set_load [expr {0.020 - $register_pin_cap}] [get_nets $port]
}

# ----------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------

# Port groups, in the order of the table
set groups {
  adc_data    {^adc_data}
  adc_rst_n   {^adc_rst_n$}
  ahb_in      {^(ahb_hsel|ahb_haddr|ahb_htrans|ahb_hwrite|ahb_hsize|ahb_hwdata|ahb_hready$)}
  fab_rst_n   {^fab_rst_n$}
  ahb_out     {^(ahb_hreadyout|ahb_hrdata|ahb_hresp|irq$)}
  mac_in      {^mac_tready$}
  mac_out     {^mac_t(data|valid|last|user)}
  core_rst_n  {^core_rst_n$}
  scan_in     {^scan_in}
  scan_out    {^scan_out}
}
proc port_group {port} {
  foreach {group pattern} $::groups {
    if {[regexp $pattern $port]} {
      return $group
    }
  }
  return other
}

# Largest difference of each row, and the parts that the model cannot carry
set rows [dict create]
set unmatched {}
set compared 0
set ocv_gap   {setup {0.0 none} hold {0.0 none}}
set early_gap {0.0 none}
foreach key [lsort [dict keys $model_arcs]] {
  lassign $key port clock kind
  if {$kind in {setup hold}} {
    set select [list -EDGE_to [get_pins u_block/$port] -from [get_clocks $clock]]
    set start  $port
  } else {
    # After a query with -to, OpenSTA finds no path by -through, so the
    # output's own register is named as the end
    set register_name [lindex [dict get $registers $port] 1]
    set select [list -EDGE_to [get_pins $register_name/D] -from [get_clocks $clock]]
    set start  u_block/$port
  }
  set model_value [port_figure $kind $start $select]
  if {$model_value eq "" || $model_value eq "bounded"} {
    stop "no path through the model's $kind arc of $port on $clock in the test top"
  }
  set block_value none
  if {[dict exists $block nominal $key]} {
    set block_value [dict get $block nominal $key]
  }
  if {![string is double -strict $block_value]} {
    lappend unmatched "$port $clock $kind (block: $block_value)"
    continue
  }

  if {$kind eq "early"} {
    set gap [expr {$model_value - $block_value}]
    if {$gap > [lindex $early_gap 0]} {
      set early_gap [list $gap $port]
    }
    continue
  }
  if {[dict exists $block ocv $key]} {
    set gap [expr {abs([dict get $block ocv $key] - $block_value)}]
    if {$gap > [lindex [dict get $ocv_gap $kind] 0]} {
      dict set ocv_gap $kind [list $gap $port]
    }
  }

  incr compared
  set difference [expr {$model_value - $block_value}]
  set row [list [port_group $port] $clock $kind]
  if {![dict exists $rows $row] || abs($difference) > abs([lindex [dict get $rows $row] 2])} {
    dict set rows $row [list $model_value $block_value $difference $port]
  }
}

# Block arcs that the model lacks
dict for {key value} [dict get $block nominal] {
  if {$value ne "bounded" && [lindex $key 2] ne "early" && ![dict exists $model_arcs $key]} {
    lappend unmatched "[join $key { }] (model: none, block: [format %.3f $value] ns)"
  }
}

puts [format "Model %s against the routed block at the %s corner, nominal, ns from the clock port's edge" \
  [file tail $model_lib] $corner]
puts [format "%-10s %-8s %-16s %8s %8s %8s  %s" group clock arc model block diff "worst port"]
set worst 0.0
foreach {group pattern} [concat $groups {other {}}] {
  foreach clock $clock_ports {
    foreach kind {setup hold late} {
      set row [list $group $clock $kind]
      if {![dict exists $rows $row]} {
        continue
      }
      lassign [dict get $rows $row] model_value block_value difference port
      puts [format "%-10s %-8s %-16s %8.3f %8.3f %+8.3f  %s" $group $clock [dict get $kinds $kind] \
        $model_value $block_value $difference $port]
      set worst [expr {max($worst, abs($difference))}]
    }
  }
}
foreach item $unmatched {
  puts "not compared: $item"
}

# What the model leaves to the chip, reported and not judged
lassign [dict get $ocv_gap setup] setup_gap setup_port
lassign [dict get $ocv_gap hold]  hold_gap  hold_port
lassign $early_gap early_value early_port
puts [format "not in the model: 5%% OCV, up to %.0f ps more setup (%s) and %.0f ps more hold (%s)" \
  [expr {$setup_gap * 1000}] $setup_port [expr {$hold_gap * 1000}] $hold_port]
puts [format "not in the model: early clock to output, up to %.3f ns below the one table an edge (%s)" \
  $early_value $early_port]
puts [format "test top at the budgets, registers at the mean arrival: worst setup slack %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set verdict [expr {$worst <= $tolerance_ns ? "PASSED" : "FAILED"}]
puts [format "check_model %s: %s (worst difference %.1f ps over %d arcs, tolerance %.0f ps)" \
  $corner $verdict [expr {$worst * 1000}] $compared [expr {$tolerance_ns * 1000}]]
exit [expr {$verdict eq "PASSED" ? 0 : 1}]
