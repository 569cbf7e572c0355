# ----------------------------------------------------------------
# check_stages.tcl  -  stage checks on a faulted copy of a stage
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/checks.tcl

set case_dir  [flow_setting FLOW_CHECK_CASE ""]
set source_db [flow_setting FLOW_CHECK_DB   ""]
if {$case_dir eq "" || $source_db eq ""} {
  error "FLOW_CHECK_CASE and FLOW_CHECK_DB must name a case folder and a stage database"
}
set case_name [file tail $case_dir]

# The case edits the loaded database or points sdc_file at a faulted copy;
# nothing is written back to the stage's own files
load_stage $source_db
source $case_dir/mutate.tcl

set stream [open $case_dir/checks]
set items  [string trim [read $stream]]
close $stream

check_stage $case_name $items
