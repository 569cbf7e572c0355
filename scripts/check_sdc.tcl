# ----------------------------------------------------------------
# check_sdc.tcl  -  stand-alone SDC against the original slacks
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow views_common.tcl]

set mode      [flow_setting FLOW_VIEW_MODE func]
set corner    [flow_setting FLOW_VIEW_CORNER slow]
set views_dir [flow_setting FLOW_VIEWS $root_dir/build/views]
set view_sdc  [flow_setting CHECK_SDC $views_dir/bbrx_${mode}_$corner.sdc]
set slacks    [flow_setting CHECK_SLACKS $views_dir/sdc/bbrx_${mode}_$corner.slack]
set name      "check_sdc $mode $corner"

# Rounding of the written numbers to 0.1 ps stays well inside this
set tolerance 0.0005
set failures  0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

foreach file [list $view_sdc $slacks] {
  if {![file readable $file]} {
    puts "FAIL $file is missing"
    puts "$name: FAILED"
    exit 1
  }
}

# ----------------------------------------------------------------
# Stand-alone text
# ----------------------------------------------------------------

set stream [open $view_sdc]
set text [read $stream]
close $stream
foreach {pattern what} {
  {(?n)^\s*source\M}   "sources another file"
  {-reference_pin}     "counts a delay from a pin inside the block"
  {::clock_tree_built} "depends on a flow variable"
} {
  if {[regexp $pattern $text]} {
    fail "[file tail $view_sdc] $what"
  }
}

# ----------------------------------------------------------------
# Slacks on re-reading
# ----------------------------------------------------------------

set expected [dict create]
set stream [open $slacks]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 2} {
    dict set expected {*}$line
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in $slacks: $line"
  }
}
close $stream
if {[dict size $expected] == 0} {
  fail "$slacks holds no slack"
}

load_corner $build_dir/7_final.odb $corner
read_spef $build_dir/7_final_$corner.spef
read_sdc $view_sdc

set compared 0
set found [dict create {*}[sdc_slacks]]
dict for {key value} $expected {
  if {![dict exists $found $key]} {
    fail "$key: [format %s $value] originally, missing on re-reading"
    continue
  }
  set again [dict get $found $key]
  incr compared
  if {$value eq "none" || $again eq "none"} {
    if {$value ne $again} {
      fail "$key: $value originally, $again on re-reading"
    }
  } elseif {abs($value - $again) > $tolerance} {
    fail [format "%s: %.4f ns originally, %.4f ns on re-reading" $key $value $again]
  }
}
dict for {key value} $found {
  if {![dict exists $expected $key]} {
    fail "$key: $value on re-reading, not timed originally"
  }
}

if {$failures > 0} {
  puts "$name: FAILED ($failures of $compared figures differ by more than [expr {$tolerance * 1000}] ps)"
  exit 1
}
puts "$name: PASSED ($compared group and port slacks within [expr {$tolerance * 1000}] ps of the original constraints)"
