# ----------------------------------------------------------------
# mutate.tcl  -  abstract with three faults
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. .. flow views_common.tcl]

set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
set stream [open $views_dir/bbrx.lef]
set text [read $stream]
close $stream

# Obstructions 1.87 um below the outline, as the writer gave them on the
# grid stage's database
set count [regsub {(OBS\s+LAYER Metal1 ;\s+RECT\s+\S+) \S+} $text {\1 -1.87} text]

# VSS on the chip's layer
incr count [regsub {(PIN VSS.*?LAYER) TopMetal1} $text {\1 TopMetal2} text]

# adc_data[0] five microns inside the west edge
incr count [regsub {(PIN adc_data\[0\].*?RECT\s+)0 (\S+) 1 } $text {\15 \2 6 } text]

if {$count != 3} {
  error "made $count of the 3 faults in $views_dir/bbrx.lef"
}
set stream [open $::env(FLOW_CASE_OUT) w]
puts -nonewline $stream $text
close $stream
puts "mutate: $::env(FLOW_CASE_OUT) with obstructions below the outline, VSS on TopMetal2, adc_data\[0\] off its edge"
