# ----------------------------------------------------------------
# extract.tcl  -  per-corner SPEF of a routed database
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set database [flow_setting FLOW_EXTRACT_DB    $build_dir/6_route.odb]
set prefix   [flow_setting FLOW_EXTRACT_SPEF  $build_dir/eco/6_route]
file mkdir [file dirname $prefix]

load_stage $database

# Extraction rewrites the router's patches in memory, so it runs in a session
# of its own and the database is never written from here. The corner factors
# are those of the final stage.
foreach {corner factor} {slow 1.12 fast 0.88} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef ${prefix}_$corner.spef
  puts "extract: ${prefix}_$corner.spef"
}
