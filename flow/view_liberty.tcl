# ----------------------------------------------------------------
# view_liberty.tcl  -  timing model of one corner
# ----------------------------------------------------------------

source [file join [file dirname [info script]] views_common.tcl]

set corner    [flow_setting FLOW_VIEW_CORNER slow]
set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
set model_lib $views_dir/liberty/${top_module}_$corner.lib
file mkdir $views_dir/liberty

# One corner a session: with the others loaded too, write_timing_model takes
# the slow corner's delays into every view and the fast one hides hold misses
load_corner $build_dir/7_final.odb $corner
read_spef $build_dir/7_final_$corner.spef

# ----------------------------------------------------------------
# Constraints without port drivers and loads
# ----------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc of the port,
# the clock ports' too, where the chip's own tree drives the block, and an
# output's set_load into the load axis of its table, where the chip adds its
# own. The model is written from a copy of the functional constraints without
# either.
set stream [open $root_dir/constraints/bbrx_func.sdc]
set constraints [read $stream]
close $stream
foreach command {set_driving_cell set_load} {
  set dropped [regsub -all -line "^\\s*$command\\s.*\$" $constraints "" constraints]
  if {$dropped != 1 || [string match "*$command*" $constraints]} {
    error "expected one $command line in bbrx_func.sdc, found $dropped"
  }
}
set model_sdc $views_dir/liberty/bbrx_func_undriven.sdc
set stream [open $model_sdc w]
puts -nonewline $stream $constraints
close $stream

set ::clock_tree_built 1
read_sdc $model_sdc

# Without its driver a port would switch in no time, and the first buffer of
# each clock tree would be timed early (by 55 ps on core_clk at the slow
# corner, on the clock tree stage's database). Each input takes the slew that
# sg13g2_buf_4 gives it under the functional constraints, as view_sdc.tcl
# records it.
set slews $views_dir/sdc/bbrx_func_$corner.slews
set stream [open $slews]
set count 0
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 3} {
    lassign $line name rise fall
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
    incr count
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in $slews: $line"
  }
}
close $stream
if {$count != [llength [all_inputs]]} {
  error "$slews gives $count input slews for [llength [all_inputs]] inputs"
}

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $model_lib.tmp

# ----------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------

# The writer leaves the semicolon off the cell's area attribute
set stream [open $model_lib.tmp]
set text [read $stream]
close $stream
regsub -line {^(\s*area\s*:\s*[0-9.]+)\s*$} $text {\1;} text
set stream [open $model_lib w]
puts -nonewline $stream $text
close $stream
file delete $model_lib.tmp
puts "view_liberty: $model_lib"
