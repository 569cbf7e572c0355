# ----------------------------------------------------------------
# write_model.tcl  -  fast model with the slow corner's delays
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. .. flow views_common.tcl]

# Both corners in one session, as the flow's later stages load them. The tool
# then asks for a scene, and the slow one gives the fast model its delays.
set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
load_stage_corners $build_dir/7_final.odb
read_spef -corner slow $build_dir/7_final_slow.spef
read_spef -corner fast $build_dir/7_final_fast.spef
set ::clock_tree_built 1
read_sdc $views_dir/liberty/bbrx_func_undriven.sdc

write_timing_model -scene slow -library_name bbrx_fast -cell_name bbrx $::env(CHECK_CASE_LIB)
puts "write_model: $::env(CHECK_CASE_LIB) from the slow scene of a session with both corners"
