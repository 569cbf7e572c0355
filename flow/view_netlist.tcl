# ----------------------------------------------------------------
# view_netlist.tcl  -  routed netlist with and without supplies
# ----------------------------------------------------------------

source [file join [file dirname [info script]] views_common.tcl]

set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
file mkdir $views_dir

read_libraries
read_db $build_dir/7_final.odb

write_verilog $views_dir/$top_module.v
write_verilog -include_pwr_gnd $views_dir/${top_module}_power.v
puts "view_netlist: $views_dir/$top_module.v and ${top_module}_power.v"
