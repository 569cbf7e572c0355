# ----------------------------------------------------------------
# common.tcl  -  libraries, layers and helpers of the flow stages
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Paths
# ----------------------------------------------------------------

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir      [file dirname [file normalize [info script]]]
set root_dir      [file dirname $flow_dir]
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Scratch runs point these elsewhere
set build_dir     [flow_setting FLOW_BUILD    $root_dir/build/flow]
set netlist_file  [flow_setting FLOW_NETLIST  $build_dir/1_synth.v]
set sdc_file      [flow_setting FLOW_SDC      $root_dir/constraints/bbrx_func.sdc]
set dont_use_file [flow_setting FLOW_DONT_USE $root_dir/build/cells/dont_use.txt]
set report_dir    $build_dir/reports

file mkdir $report_dir

# ----------------------------------------------------------------
# Design settings
# ----------------------------------------------------------------

set top_module          bbrx
set site_name           CoreSite
set start_utilisation   0.52
set core_aspect         1.3
set core_min_width      1490.0

# The outline frozen with the RTL (specification, section 7.1): the die and the
# core inside it, in um, as {x0 y0 x1 y1}. The core sits 20 sites in from each
# side and three rows in from top and bottom.
set frozen_die          {0.0 0.0 1537.92 1190.70}
set frozen_core         {9.60 11.34 1528.32 1179.36}
set macro_halo          20.0
set min_routing_layer   Metal2
set max_routing_layer   Metal5
set pin_layers          {Metal2 Metal3}
set antenna_cell        sg13g2_antennanp

# The platform's fill list less its decap cells
set fill_cells          {sg13g2_fill_1 sg13g2_fill_2}

set single_port_master  RM_IHPSG13_1P_256x32_c2_bm_bist
set two_port_master     RM_IHPSG13_2P_256x32_c2_bm_bist

# Macro roles by hierarchy name; each pattern must match exactly one macro
set macro_roles {
  packet_buffer0  RM_IHPSG13_2P_256x32_c2_bm_bist  {^u_packet_buffer0[./]u_macro$}
  packet_buffer1  RM_IHPSG13_2P_256x32_c2_bm_bist  {^u_packet_buffer1[./]u_macro$}
  bank0_low       RM_IHPSG13_1P_256x32_c2_bm_bist  {^u_search[./](.+[./])?u_bank0_low[./]u_macro$}
  bank0_high      RM_IHPSG13_1P_256x32_c2_bm_bist  {^u_search[./](.+[./])?u_bank0_high[./]u_macro$}
  bank1_low       RM_IHPSG13_1P_256x32_c2_bm_bist  {^u_search[./](.+[./])?u_bank1_low[./]u_macro$}
  bank1_high      RM_IHPSG13_1P_256x32_c2_bm_bist  {^u_search[./](.+[./])?u_bank1_high[./]u_macro$}
}

# Trunk clock gates by hierarchy name and root clock; each pattern must match
# exactly one clock gate on that clock's port net
set trunk_gates {
  front_end  adc_clk   {^u_fe_gate[./]u_gate$}
  search     core_clk  {^u_search_gate[./]u_gate$}
  tracking   core_clk  {^u_track_gate[./]u_gate$}
  deframer   core_clk  {^u_deframe_gate[./]u_gate$}
  mac_stream core_clk  {^u_stream_gate[./]u_gate$}
}

set clock_ports {core_clk adc_clk fab_clk}
# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------

set tech_lef    $platform_dir/lef/sg13g2_tech.lef
set cell_lef    $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs  [list $sram_dir/lef/$single_port_master.lef $sram_dir/lef/$two_port_master.lef]
set slow_libs   [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $sram_dir/lib/${single_port_master}_slow_1p08V_125C.lib \
                      $sram_dir/lib/${two_port_master}_slow_1p08V_125C.lib]

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {odb_file} {
  read_libraries
  read_db $odb_file
}

# Clock tree and later stages time hold at the fast corner too
set fast_libs   [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $sram_dir/lib/${single_port_master}_fast_1p32V_m55C.lib \
                      $sram_dir/lib/${two_port_master}_fast_1p32V_m55C.lib]

proc load_stage_corners {odb_file} {
  define_corners slow fast
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $odb_file
}

# Clocks are propagated from the tree on, and port budgets then count from the
# registers' mean arrival. The flow leaves scan_en free, as placement does.
proc read_built_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  unset_case_analysis [get_ports scan_en]
}

# The approved cell list is the library minus the names in this file
proc apply_dont_use {} {
  if {![file exists $::dont_use_file]} {
    error "approved cell list $::dont_use_file is missing (make cells)"
  }
  set names {}
  set stream [open $::dont_use_file]
  foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
      lappend names {*}$line
    }
  }
  close $stream
  if {[llength $names] == 0} {
    error "approved cell list $::dont_use_file names no cell"
  }
  set_dont_use $names
  puts "dont_use: [llength $names] cells from $::dont_use_file"
}

# Clock nets may carry only the cells of this list
set clock_cells_file [flow_setting FLOW_CLOCK_CELLS $root_dir/build/cells/clock_cells.txt]

proc read_name_list {file_name} {
  if {![file exists $file_name]} {
    error "$file_name is missing (make cells)"
  }
  set names {}
  set stream [open $file_name]
  foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
      lappend names {*}$line
    }
  }
  close $stream
  if {[llength $names] == 0} {
    error "$file_name names no cell"
  }
  return $names
}

proc clock_cells {} {
  return [read_name_list $::clock_cells_file]
}

# ----------------------------------------------------------------
# Tracks, routing layers and parasitics
# ----------------------------------------------------------------

# The platform's tracks miss the cell pin grid; these match CoreSite
proc make_flow_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# The placer reads the adjustments too, so it gets a flat one; routing gets Metal2 kept clear
proc set_flow_routing_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.3
}

proc set_global_route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

proc set_flow_parasitics {} {
  source $::platform_dir/setRC.tcl
}

# The platform's clock wire estimate made long tree branches 0.5 ns slower
# than they routed, and the tree builder then padded the short branches to
# match. Clock wires are estimated as Metal4 from the tree on.
set clock_estimate_layer Metal4

proc set_clock_parasitics {} {
  set_wire_rc -clock -layer $::clock_estimate_layer
}

# ----------------------------------------------------------------
# Queries
# ----------------------------------------------------------------

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# One instance for each role of macro_roles, by master and name
proc find_macro_roles {} {
  set roles [dict create]
  foreach {role master pattern} $::macro_roles {
    set found {}
    foreach inst [block_macros] {
      if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      set names [lmap inst $found {$inst getName}]
      error "macro role $role ($master, $pattern) matches [llength $found] instances: $names"
    }
    dict set roles $role [lindex $found 0]
  }
  return $roles
}

# Standard cells with a clock-to-output arc; the SRAMs have one too
proc flop_masters {} {
  set flops {}
  foreach lib_cell [get_lib_cells */*] {
    set master [[ord::get_db] findMaster [get_name $lib_cell]]
    if {$master eq "NULL" || [$master isBlock]} {
      continue
    }
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q"} {
        lappend flops [get_name $lib_cell]
        break
      }
    }
  }
  return [lsort -unique $flops]
}

proc is_scan_master {name} {
  set lib_cell [lindex [get_lib_cells */$name] 0]
  return [expr {$lib_cell ne "" && [$lib_cell test_cell] ne "NULL"}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cell_area_um2 {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc macro_area_um2 {} {
  set area 0
  foreach inst [block_macros] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# ----------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------

proc lib_cell_of {master_name} {
  return [lindex [get_lib_cells -quiet */$master_name] 0]
}

# Buffer, inverter, clock gate or anything else that a clock passes through
proc clock_cell_kind {master} {
  if {[$master isBlock]} {
    return sink
  }
  set lib_cell [lib_cell_of [$master getName]]
  if {$lib_cell eq ""} {
    return unknown
  }
  if {[$lib_cell is_buffer]} {
    return buffer
  }
  if {[$lib_cell is_inverter]} {
    return inverter
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return gate
  }
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[$arc_set role] eq "Reg Clk to Q"} {
      return sink
    }
  }
  return logic
}

# Walks from a clock port through buffers, inverters and clock gates. Returns a
# dict of nets (each with its load count), cells (by kind) and sink pins.
proc clock_network {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port_name has no net"
  }
  set network [dict create nets {} cells {} sinks {} logic {}]
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]

      # Antenna diodes hang on the wire but are no cell of the tree, and sign-off
      # leaves them out of the fanout limit too
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      incr loads
      set kind [clock_cell_kind [$inst getMaster]]
      switch $kind {
        buffer - inverter {
          dict lappend network cells [list $inst $kind]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
        gate {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            dict lappend network logic $iterm
            continue
          }
          dict lappend network cells [list $inst $kind]
          set out [$inst findITerm GCLK]
          if {[$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
        sink {
          dict lappend network sinks $iterm
        }
        default {
          dict lappend network logic $iterm
        }
      }
    }
    dict lappend network nets [list $net $loads]
  }
  return $network
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival of the rising clock at each sink pin, in ns, at the corner given
proc sink_arrivals {sinks corner_name} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach iterm $sinks {
    # odb escapes bus indices in names, STA's own lookup takes them plain
    set pin [sta::find_pin [string map {\\ ""} [iterm_name $iterm]]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin for [iterm_name $iterm]"
    }
    set vertex [lindex [$pin vertices] 0]
    set worst ""
    # Every sink takes the rising edge; a path tag reads "index corner ^max clock ^ ..."
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag  [$path tag]
      if {[lindex $tag 1] ne $corner_name || [lindex $tag 4] ne "^"} {
        continue
      }
      set time [$path arrival]
      if {$worst eq "" || $time > $worst} {
        set worst $time
      }
    }
    $paths finish
    if {$worst ne ""} {
      lappend arrivals [list [iterm_name $iterm] [expr {$worst * 1e9}]]
    }
  }
  return $arrivals
}

# Insertion delay over every sink of a clock, macro clock pins included
proc report_clock_insertion {clock corner_name} {
  set network  [clock_network $clock]
  set arrivals [lsort -real -index 1 [sink_arrivals [dict get $network sinks] $corner_name]]
  if {[llength $arrivals] == 0} {
    sta::report_line "$clock: no sink with an arrival at the $corner_name corner"
    return
  }
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + [lindex $arrival 1]}]
  }
  lassign [lindex $arrivals 0]   first_pin first
  lassign [lindex $arrivals end] last_pin last
  sta::report_line [format "%s insertion at %s: %d sinks, %d clock cells, %d nets" $clock $corner_name \
    [llength $arrivals] [llength [dict get $network cells]] [llength [dict get $network nets]]]
  sta::report_line [format "  latest   %6.3f ns  %s" $last $last_pin]
  sta::report_line [format "  earliest %6.3f ns  %s" $first $first_pin]
  sta::report_line [format "  mean     %6.3f ns  spread %.3f ns" [expr {$total / [llength $arrivals]}] [expr {$last - $first}]]
  foreach inst [block_macros] {
    foreach arrival $arrivals {
      if {[string match "[$inst getName]/*" [lindex $arrival 0]]} {
        sta::report_line [format "  macro    %6.3f ns  %s" [lindex $arrival 1] [lindex $arrival 0]]
      }
    }
  }
}

# ----------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------

# Port name patterns of each die edge, in the order they are tested
set pin_edges {
  west   {^adc_}
  north  {^ahb_ ^fab_ ^irq$}
  east   {^mac_ ^core_clk$ ^core_rst_n$}
  south  {^scan_}
}

proc port_edge {name} {
  foreach {edge patterns} $::pin_edges {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------

# Worst and total negative setup slack of each path group: the clocks, then the
# crossings' max delays and the asynchronous resets. Each search frees the paths
# of the one before, so every slack is read before the next.
proc report_group_slack {} {
  foreach group [sta::path_group_names] {
    if {$group in {unconstrained {gated clock}}} {
      continue
    }
    set worst [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
    set wns   [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set failing [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set clock [get_clocks -quiet $group]
    set period [expr {[llength $clock] ? [format "%7.3f ns" [get_property $clock period]] : "          "}]
    sta::report_line [format "%-14s period %s  WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
      $group $period $wns $tns [llength $failing]]
  }
}
