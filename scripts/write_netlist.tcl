# ----------------------------------------------------------------
# write_netlist.tcl  -  Verilog netlist of the placed database
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

load_stage $build_dir/4_place.odb
write_verilog $build_dir/4_place.v
