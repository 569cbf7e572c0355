# ----------------------------------------------------------------
# clock_picture.tcl  -  clock tree picture of one database
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

foreach name {CLOCK_PICTURE_DB CLOCK_PICTURE_PNG CLOCK_PICTURE_TITLE} {
  if {[flow_setting $name ""] eq ""} {
    error "clock_picture: $name is not set"
  }
}
set odb_file     $::env(CLOCK_PICTURE_DB)
set png_file     $::env(CLOCK_PICTURE_PNG)
set title        $::env(CLOCK_PICTURE_TITLE)
set segment_file [file rootname $png_file]_segments.txt

if {![file exists $odb_file]} {
  error "clock_picture: $odb_file is missing"
}
load_stage $odb_file
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Trunk gates
# ----------------------------------------------------------------

set gate_domain [dict create]
foreach {domain clock pattern} $trunk_gates {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [clock_cell_kind [$inst getMaster]] eq "gate"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock_picture: trunk gate $domain ($pattern) matches [llength $found] clock gates"
  }
  dict set gate_domain [[lindex $found 0] getName] $domain
}

# ----------------------------------------------------------------
# Domain of each clock net
# ----------------------------------------------------------------

# A net takes the domain of the nearest trunk gate above it, or its port's
# name where the clock reaches it ungated
proc clock_input {inst} {
  set name [expr {[clock_cell_kind [$inst getMaster]] eq "gate" ? "CLK" : "A"}]
  return [$inst findITerm $name]
}

proc net_domain {net port_name} {
  global domain_of
  set id [$net getId]
  if {[info exists domain_of($id)]} {
    return $domain_of($id)
  }
  set domain $port_name
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set domain [cell_domain [$iterm getInst] $port_name]
    }
  }
  set domain_of($id) $domain
  return $domain
}

proc cell_domain {inst port_name} {
  global gate_domain
  if {[dict exists $gate_domain [$inst getName]]} {
    return [dict get $gate_domain [$inst getName]]
  }
  set input [clock_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return $port_name
  }
  return [net_domain [$input getNet] $port_name]
}

# ----------------------------------------------------------------
# Locations
# ----------------------------------------------------------------

proc box_centre {box} {
  return [format "%.2f %.2f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                             [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Pin shapes where the master has them, else the cell's centre
proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [format "%.2f %.2f" [microns $x] [microns $y]]
  }
  return [box_centre [[$iterm getInst] getBBox]]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [box_centre [$bterm getBBox]]
  }
  error "clock_picture: clock net [$net getName] has no driver"
}

# ----------------------------------------------------------------
# Segments file
# ----------------------------------------------------------------

file mkdir [file dirname $png_file]
set stream [open $segment_file w]
puts $stream "# clock segments of $odb_file, written by flow/clock_picture.tcl"
set die [$block getDieArea]
puts $stream [format "die %.2f %.2f %.2f %.2f" \
  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

foreach inst [block_macros] {
  set box [$inst getBBox]
  puts $stream [format "macro %s %.2f %.2f %.2f %.2f" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set net_count 0
foreach port_name $clock_ports {
  set network [clock_network $port_name]

  # Flylines, one a load
  foreach entry [dict get $network nets] {
    set net    [lindex $entry 0]
    set domain [net_domain $net $port_name]
    set from   [driver_location $net]
    incr net_count
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set kind [clock_cell_kind [[$iterm getInst] getMaster]]
      if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
        set kind logic
      }
      puts $stream "load $domain $kind $from [iterm_location $iterm]"
    }
  }

  # Clock cells
  foreach entry [dict get $network cells] {
    lassign $entry inst kind
    set domain [cell_domain $inst $port_name]
    puts $stream "cell $domain $kind [[$inst getMaster] getName] [box_centre [$inst getBBox]]"
  }

  puts [format "clock_picture: %-9s %5d nets  %5d clock cells  %5d sinks" $port_name \
    [llength [dict get $network nets]] [llength [dict get $network cells]] [llength [dict get $network sinks]]]
}
close $stream

if {$net_count == 0} {
  error "clock_picture: no clock net found from $clock_ports"
}

# ----------------------------------------------------------------
# Picture
# ----------------------------------------------------------------

# OpenROAD's own image writer fails without a display here, so KLayout draws it
file delete $png_file
set python [flow_setting PYTHON_EXE python3]
exec $python $flow_dir/clock_picture.py $segment_file $png_file 800 $title >@ stdout 2>@ stderr

if {![file exists $png_file]} {
  error "clock_picture: $png_file was not written"
}
set size [file size $png_file]
puts "clock_picture: $png_file, [expr {$size / 1024}] KB"
if {$size > 300 * 1024} {
  error "clock_picture: $png_file is over 300 KB"
}
