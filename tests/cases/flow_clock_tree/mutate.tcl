# ----------------------------------------------------------------
# mutate.tcl  -  trunk gate astray, barred clock buffer, no tree
# ----------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

# The search trunk gate in the middle of the core
set gate [$block findInst u_search_gate.u_gate]
if {$gate eq "NULL"} {
  error "no search trunk gate u_search_gate.u_gate"
}
$gate setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]

# A drive-1 buffer, which the approved clock cells exclude, ahead of one
# flip-flop on the core_clk port net
set root [[$block findBTerm core_clk] getNet]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [clock_cell_kind [[$iterm getInst] getMaster]] eq "sink"} {
    set sink $iterm
    break
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] selftest_clock_buffer]
set branch [odb::dbNet_create $block selftest_clock_net]
$sink disconnect
$sink connect $branch
[$buffer findITerm A] connect $root
[$buffer findITerm X] connect $branch
$buffer setLocation {*}[[$sink getInst] getLocation]
$buffer setPlacementStatus PLACED
puts "[$buffer getName] drives [iterm_name $sink]"

# The placed database has no tree yet, so its clock nets keep their whole
# fanout, up to several hundred pins, and the fanout check has its fault as is
