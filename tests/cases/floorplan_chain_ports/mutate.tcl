# ----------------------------------------------------------------
# mutate.tcl  -  scan_out[5] tied low again
# ----------------------------------------------------------------

source flow/common.tcl

load_stage $build_dir/4_place.odb
set block [ord::get_db_block]

set port [$block findBTerm "scan_out\[5\]"]
set tie  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_out_tie]
set net  [odb::dbNet_create $block scan_out_tied]
[$tie findITerm L_LO] connect $net
set pin  [[lindex [$port getBPins] 0] getBBox]
$tie setLocation [$pin xMin] [expr {[$pin yMin] + [dbu 20.0]}]
$tie setPlacementStatus PLACED
$port disconnect
$port connect $net

write_db $::env(FLOW_CASE_OUT)
