# ----------------------------------------------------------------
# pins.tcl  -  ports by interface edge, beside their logic
# ----------------------------------------------------------------

set block     [ord::get_db_block]
set die       [$block getDieArea]
set die_ux    [microns [$die xMax]]
set die_uy    [microns [$die yMax]]
set roles     [find_macro_roles]

proc role_box {role} {
  set box [[dict get $::roles $role] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [role_box bank0_low]      bank0_lx  -        -         bank0_uy
lassign [role_box bank0_high]     -         -        bank0_ux  -
lassign [role_box bank1_low]      -         bank1_ly -         -
lassign [role_box packet_buffer0] -         -        buffer0_ux -
lassign [role_box packet_buffer1] buffer1_lx -       -         -

# Ports of each edge, buses in bit order
set edge_ports [dict create west {} north {} east {} south {}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [port_edge $name]
  if {$edge eq ""} {
    error "port $name has no edge"
  }
  dict lappend edge_ports $edge $name
}
dict for {edge names} $edge_ports {
  dict set edge_ports $edge [lsort -dictionary $names]
}

# Clock and reset in the middle of their interface
proc centre_ports {names middle} {
  set centre [lsearch -all -inline -regexp $names [join $middle |]]
  set rest   [lsearch -all -inline -not -regexp $names [join $middle |]]
  set half   [expr {[llength $rest] / 2}]
  return [concat [lrange $rest 0 [expr {$half - 1}]] $centre [lrange $rest $half end]]
}

# Vertical layer on the north and south edges, horizontal on the west and east
lassign $pin_layers vertical_layer horizontal_layer

# Evenly from a centre, on the layer's tracks
proc place_row {names edge centre pitch} {
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set layer $::horizontal_layer; set xy [list 0 [snap $along 0.42]];         set size {1.0 0.2} }
      east  { set layer $::horizontal_layer; set xy [list $::die_ux [snap $along 0.42]]; set size {1.0 0.2} }
      north { set layer $::vertical_layer;   set xy [list [snap $along 0.48] $::die_uy]; set size {0.2 1.0} }
      south { set layer $::vertical_layer;   set xy [list [snap $along 0.48] 0];         set size {0.2 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $xy -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------
# West and east: converter and MAC stream at the array's height
# ----------------------------------------------------------------

set array_centre [expr {($bank0_uy + $bank1_ly) / 2.0}]
place_row [centre_ports [dict get $edge_ports west] {^adc_clk$ ^adc_rst_n$}] west $array_centre 4.2
place_row [centre_ports [dict get $edge_ports east] {^core_clk$ ^core_rst_n$}] east $array_centre 4.2

# ----------------------------------------------------------------
# North: AHB in the channel between the packet buffers
# ----------------------------------------------------------------

set north_ports  [centre_ports [dict get $edge_ports north] {^fab_clk$ ^fab_rst_n$}]
set channel      [expr {$buffer1_lx - $buffer0_ux}]
set north_pitch  [expr {floor(($channel - 10.0) / [llength $north_ports] / 0.48) * 0.48}]
set north_pitch  [expr {min($north_pitch, 1.92)}]
if {$north_pitch < 0.48} {
  error "AHB channel of $channel um cannot hold [llength $north_ports] pins"
}
place_row $north_ports north [expr {($buffer0_ux + $buffer1_lx) / 2.0}] $north_pitch

# ----------------------------------------------------------------
# South: scan inputs west of bank 0, outputs east of it
# ----------------------------------------------------------------

set scan_outputs [lsearch -all -inline -regexp [dict get $edge_ports south] {^scan_out}]
set scan_inputs  [lsearch -all -inline -not -regexp [dict get $edge_ports south] {^scan_out}]
set core_box     [$block getCoreArea]
place_row $scan_inputs  south [expr {([microns [$core_box xMin]] + $bank0_lx) / 2.0}] 4.8
place_row $scan_outputs south [expr {($bank0_ux + [microns [$core_box xMax]]) / 2.0}] 4.8

puts [format "pins: west %d, north %d at %.2f um in a %.1f um channel, east %d, south %d" \
  [llength [dict get $edge_ports west]] [llength $north_ports] $north_pitch $channel \
  [llength [dict get $edge_ports east]] [llength [dict get $edge_ports south]]]
