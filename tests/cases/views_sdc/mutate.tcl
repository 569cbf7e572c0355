# ----------------------------------------------------------------
# mutate.tcl  -  stand-alone SDC with one port delay 50 ps late
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. .. flow views_common.tcl]

set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
set stream [open $views_dir/bbrx_func_slow.sdc]
set text [read $stream]
close $stream

set pattern {(?n)^set_input_delay (\S+)( -clock \[get_clocks \{adc_clk\}\] -max -add_delay \[get_ports \{adc_data\[0\]\}\])$}
if {![regexp $pattern $text -> delay rest]} {
  error "no -max input delay of adc_data\[0\] in $views_dir/bbrx_func_slow.sdc"
}
set late [format %.4f [expr {$delay + 0.050}]]
regsub $pattern $text "set_input_delay $late\\2" text

set stream [open $::env(FLOW_CASE_OUT) w]
puts -nonewline $stream $text
close $stream
puts "mutate: $::env(FLOW_CASE_OUT) with adc_data\[0\] at $late ns for $delay"
