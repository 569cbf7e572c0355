# ----------------------------------------------------------------
# port_slack.tcl  -  worst slack through each interface's ports
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow views_common.tcl]

set corner [flow_setting PORT_CORNER slow]
set mode   [flow_setting PORT_MODE func]

load_corner $build_dir/7_final.odb $corner
read_spef $build_dir/7_final_$corner.spef
set ::clock_tree_built 1
read_sdc $root_dir/constraints/bbrx_$mode.sdc

# Interfaces by port name, clocks and resets left out
set interfaces {
  adc  {adc_data*}
  ahb  {ahb_* irq}
  mac  {mac_*}
  scan {scan_in* scan_out*}
}

puts [format "%-5s %-6s %-6s %9s  %s" interface check port slack path]
foreach {interface patterns} $interfaces {
  set inputs  [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  foreach {side delay} {setup max hold min} {
    foreach {direction ports option} [list in $inputs -from out $outputs -to] {
      if {[llength $ports] == 0} {
        continue
      }
      set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "$interface $direction: no $side path through its ports"
      }
      set path [lindex $paths 0]
      puts [format "%-5s %-6s %-6s %9.3f  %s -> %s" $interface $side $direction [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
