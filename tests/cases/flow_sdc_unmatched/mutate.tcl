# ----------------------------------------------------------------
# mutate.tcl  -  constraints with a misspelled port and a lost pin
# ----------------------------------------------------------------

set stream [open $sdc_file]
set text   [read $stream]
close $stream

set faulted [string map {{[get_ports mac_tready]} {[get_ports mac_tredy]}} $text]
if {$faulted eq $text} {
  error "no get_ports query of mac_tready in $sdc_file to misspell"
}
append faulted "\nset_false_path -to \[get_pins u_deframer.no_such_reg/D\]\n"

set sdc_file $build_dir/bbrx_func.sdc
set stream [open $sdc_file w]
puts -nonewline $stream $faulted
close $stream
