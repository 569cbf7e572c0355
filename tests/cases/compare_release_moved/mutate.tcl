# ----------------------------------------------------------------
# mutate.tcl  -  bank 1 moved 20 um, one pin one pitch off
# ----------------------------------------------------------------

source flow/common.tcl

set base_db  [flow_setting COMPARE_BASE_DB  $root_dir/build/eco1/flow/7_final.odb]
set base_lef [flow_setting COMPARE_BASE_LEF $root_dir/views/bbrx.lef]

# The low SRAM of bank 1, 20 um north
read_db $base_db
set inst [dict get [find_macro_roles] bank1_low]
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + [dbu 20.0]}]
$inst setPlacementStatus $status
write_db $::env(FLOW_CASE_OUT_DB)

# adc_clk one Metal3 track (0.42 um) north
set stream [open $base_lef]
set text [read $stream]
close $stream
set count [regsub {(PIN adc_clk\n.*?RECT\s+)0 366.56 1 366.76 } $text {\10 366.98 1 367.18 } text]
if {$count != 1} {
  error "adc_clk is not at 366.56 um on the west edge of $base_lef"
}
set stream [open $::env(FLOW_CASE_OUT_LEF) w]
puts -nonewline $stream $text
close $stream
puts "mutate: [$inst getName] 20 um north in $::env(FLOW_CASE_OUT_DB), adc_clk 0.42 um north in $::env(FLOW_CASE_OUT_LEF)"
