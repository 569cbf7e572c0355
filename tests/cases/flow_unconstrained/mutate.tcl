# ----------------------------------------------------------------
# mutate.tcl  -  constraints without the MAC stream output delays
# ----------------------------------------------------------------

set stream [open $sdc_file]
set lines  [split [read $stream] "\n"]
close $stream

set kept    [lsearch -all -inline -not -regexp $lines {^set_output_delay .*\$mac_outputs$}]
set removed [expr {[llength $lines] - [llength $kept]}]
if {$removed != 2} {
  error "expected the -max and -min output delays of the MAC stream in $sdc_file, found $removed lines"
}

set sdc_file $build_dir/bbrx_func.sdc
set stream [open $sdc_file w]
puts -nonewline $stream [join $kept "\n"]
close $stream
