# ----------------------------------------------------------------
# picture.tcl  -  layout picture of the final design
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The final stage writes its DEF beside its database
if {![file exists $build_dir/7_final.def]} {
  error "$build_dir/7_final.def is missing (make final)"
}

# OpenROAD's own image writer fails without a display here, so KLayout draws it
set python [flow_setting PYTHON_EXE python3]
exec $python $flow_dir/picture.py $build_dir/7_final.def $report_dir/layout.png 800 \
  $tech_lef $cell_lef {*}$macro_lefs >@ stdout 2>@ stderr

set size [file size $report_dir/layout.png]
puts "picture: $report_dir/layout.png, [expr {$size / 1024}] KB"
if {$size > 300 * 1024} {
  error "layout picture is over 300 KB"
}
