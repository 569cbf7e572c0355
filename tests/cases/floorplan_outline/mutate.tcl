# ----------------------------------------------------------------
# mutate.tcl  -  placed design on an outline other than the frozen one
# ----------------------------------------------------------------

source flow/common.tcl

load_stage $build_dir/4_place.odb
set block [ord::get_db_block]

# The die 10 um wider and the core 10 um taller than the specification's
set die  [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [dbu 10.0]}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + [dbu 10.0]}]]

write_db $::env(FLOW_CASE_OUT)
