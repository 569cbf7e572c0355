# ----------------------------------------------------------------
# views.tcl  -  abstract and timing model of one corner
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner a session: with both loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the chip level
set corner    [flow_setting FLOW_VIEW_CORNER slow]
set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
file mkdir $views_dir

switch $corner {
  slow    { set corner_libs $slow_libs }
  fast    { set corner_libs $fast_libs }
  default { error "no libraries for corner $corner" }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $build_dir/7_final.odb

set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build_dir/7_final_$corner.spef

# The chip drives the ports itself, so the model's arcs carry no driver of the SDC's
set_drive 0 [all_inputs]

write_timing_model -library_name bbrx_$corner -cell_name $top_module $views_dir/${top_module}_$corner.lib
puts "views: $views_dir/${top_module}_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef
  puts "views: $views_dir/$top_module.lef"
}
