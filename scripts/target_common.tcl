# ----------------------------------------------------------------
# target_common.tcl  -  result lines of the target scripts
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# Exit 1 on a measured miss, 2 when the figure could not be measured
proc target_result {name figure limit passed detail} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts [format "%-18s %-14s limit %-22s %s  (%s)" $name $figure $limit $verdict $detail]
  exit [expr {$passed ? 0 : 1}]
}

proc target_error {name limit reason} {
  puts [format "%-18s %-14s limit %-22s %s  (%s)" $name "no figure" $limit FAIL "could not measure: $reason"]
  exit 2
}

proc require_file {name limit path} {
  if {![file readable $path]} {
    target_error $name $limit "$path is missing"
  }
}

# Any message from the command is a fault of the inputs, so it stops the measurement
proc quiet_command {name limit command} {
  if {[catch {tee -quiet -variable log $command} message]} {
    target_error $name $limit "[lindex $command 0] stopped: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {^\s*\[?(WARNING|ERROR|Warning|Error)} $line]} {
      target_error $name $limit "[lindex $command 0]: [string trim $line]"
    }
  }
  return $log
}
