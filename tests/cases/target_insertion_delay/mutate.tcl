# ----------------------------------------------------------------
# mutate.tcl  -  buffer chain in the core_clk root
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]

set source_db  [flow_setting TARGET_ODB $build_dir/7_final.odb]
set output_db   $::env(TARGET_CASE_ODB)
set output_spef $::env(TARGET_CASE_SPEF)
set chain      24

load_stage $source_db
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Chain between the port and the root net
# ----------------------------------------------------------------

set port     [$block findBTerm core_clk]
set root_net [$port getNet]
set master   [[ord::get_db] findMaster sg13g2_buf_4]

# The buffers sit at the port, inside the core
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core    [$block getCoreArea]
set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]

$port disconnect
set previous [odb::dbNet_create $block target_clock_chain0]
$port connect $previous

for {set i 1} {$i <= $chain} {incr i} {
  set buffer [odb::dbInst_create $block $master target_clock_buffer$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  if {$i < $chain} {
    set previous [odb::dbNet_create $block target_clock_chain$i]
  } else {
    set previous $root_net
  }
  [$buffer findITerm X] connect $previous
}

write_db $output_db

# The new nets have no extracted parasitics, so the copy gets estimated ones throughout
set ::clock_tree_built 1
read_sdc $sdc_file
set_flow_parasitics
estimate_parasitics -placement -spef_file $output_spef
puts "mutate: $chain sg13g2_buf_4 between core_clk and [$root_net getName]"
