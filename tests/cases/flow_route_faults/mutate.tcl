# ----------------------------------------------------------------
# mutate.tcl  -  router violations and a long unprotected wire
# ----------------------------------------------------------------

set block [ord::get_db_block]

# The router's report as its last iteration writes it, with two markers
set stream [open $report_dir/6_route_drc.rpt w]
puts $stream "violation type: Short"
puts $stream "  srcs: net:selftest_a net:selftest_b"
puts $stream "  bbox = ( 100.0, 100.0 ) - ( 100.2, 100.4 ) on Layer Metal2"
puts $stream "violation type: Metal2.b"
puts $stream "  srcs: net:selftest_a"
puts $stream "  bbox = ( 200.0, 200.0 ) - ( 200.2, 200.4 ) on Layer Metal3"
close $stream

# 1,000 um of Metal1 from one flip-flop's D pin, on the pin's own layer and with no diode
foreach inst [$block getInsts] {
  if {[clock_cell_kind [$inst getMaster]] eq "sink" && ![[$inst getMaster] isBlock]} {
    set pin [$inst findITerm D]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      break
    }
  }
}
set net [$pin getNet]
set box [$pin getBBox]
set x   [expr {([$box xMin] + [$box xMax]) / 2}]
set y   [expr {([$box yMin] + [$box yMax]) / 2}]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal1] ROUTED
$encoder addPoint $x $y
$encoder addITerm $pin
$encoder addPoint $x [expr {$y + [dbu 1000.0]}]
$encoder end
puts "Metal1 wire of 1,000 um on [$net getName] from [iterm_name $pin]"
