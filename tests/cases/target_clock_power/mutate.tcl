# ----------------------------------------------------------------
# mutate.tcl  -  tracking gate left out of the activity
# ----------------------------------------------------------------

set source_file $::env(CLOCK_POWER_ACTIVITY)
set output_file $::env(TARGET_CASE_ACTIVITY)
set gate        u_track_gate.u_gate

# Every annotation of the gate's own pins dropped
set input  [open $source_file]
set output [open $output_file w]
set removed 0
while {[gets $input line] >= 0} {
  if {[string match "set \"::so::activity($gate.*" $line]} {
    incr removed
    continue
  }
  puts $output $line
}
close $input
close $output

if {$removed == 0} {
  error "no annotation of $gate in $source_file"
}
puts "mutate: $removed annotations of $gate removed"
