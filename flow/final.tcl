# ----------------------------------------------------------------
# final.tcl  -  fill, extraction and final layout files
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

load_stage_corners $build_dir/6_eco.odb
set ::clock_tree_built 1
check_stage constraints {sdc}

set start_time [clock seconds]

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $build_dir/7_final.odb.tmp
write_def     $build_dir/7_final.def
write_verilog $build_dir/7_final.v

# ----------------------------------------------------------------
# Extraction, one SPEF a corner
# ----------------------------------------------------------------

# The platform's rules are nominal only, so the slow corner takes 12% more
# capacitance and the fast corner 12% less, as sign-off reads them, and the
# typical corner the nominal values
set corner_capacitance {slow 1.12 fast 0.88 typ 1.0}
foreach {corner factor} $corner_capacitance {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $build_dir/7_final_$corner.spef
}

# ----------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_final_$corner.spef
}

set report $report_dir/7_final.rpt
tee -file $report          {report_design_area}
tee -file $report -append  {report_cell_usage}
tee -file $report -append  {report_group_slack}
tee -file $report -append  {report_worst_slack -max -digits 3}
tee -file $report -append  {report_worst_slack -min -digits 3}
tee -file $report -append  {report_tns -max -digits 3}
tee -file $report -append  {report_tns -min -digits 3}
tee -file $report -append  {report_clock_insertion core_clk slow}
tee -file $report -append  {report_clock_insertion adc_clk slow}
tee -file $report -append  {report_clock_insertion fab_clk slow}
tee -file $report -append  {report_clock_skew -setup}
tee -file $report -append  {report_clock_skew -hold}
tee -file $report -append  {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -file $report -append  {report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -file $report -append  {report_check_types -max_slew -max_capacitance -max_fanout -violators}

puts [format "final: %d s" [expr {[clock seconds] - $start_time}]]

check_stage final {macros supply_pins grid endpoints clock_cells clock_fanout antenna}
file rename -force $build_dir/7_final.odb.tmp $build_dir/7_final.odb

# ----------------------------------------------------------------
# GDS
# ----------------------------------------------------------------

# KLayout reads the LEFs by absolute path, since a technology file's LEF paths
# count from the DEF's folder and a GDS streamed elsewhere loses its vias
set python  [flow_setting PYTHON_EXE python3]
set gds_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
exec $python $flow_dir/stream.py \
  --def       $build_dir/7_final.def \
  --out       $build_dir/7_final.gds \
  --top       $top_module \
  --map       $platform_dir/sg13g2.map \
  --lef       $tech_lef $cell_lef {*}$macro_lefs \
  --gds       $gds_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $gds_dir/sg13g2_sram/gds/$single_port_master.gds \
              $gds_dir/sg13g2_sram/gds/$two_port_master.gds \
  >@ stdout 2>@ stderr
