set database $::env(DB)
set tile_netlist $::env(TILE_NETLIST)
set failures 0

proc pass {rule text} {
  puts [format "PASS  %-22s %s" $rule $text]
}

proc fail {rule text} {
  incr ::failures
  puts [format "FAIL  %-22s %s" $rule $text]
}

foreach file [list $database $tile_netlist] {
  if {![file exists $file]} {
    puts "FAIL  input                  $file does not exist"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set partition_master wml_tile

# FEED-THROUGH PORTS
# A port whose net reaches partition pins and no cell of the top
set feedthroughs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getITermCount] == 0} {
    continue
  }
  set partition_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $partition_master} {
      set partition_pins {}
      break
    }
    lappend partition_pins $iterm
  }
  if {[llength $partition_pins] > 0} {
    lappend feedthroughs [list $bterm $partition_pins]
  }
}
if {[llength $feedthroughs] == 0} {
  fail feedthrough_pins "no port reaches a partition pin alone, so nothing was checked"
  exit 1
}

# ABUTMENT
# Each such port must stand on its partition pin, on the same layer, so
# that the net needs no top-level wire and no top-level buffer.
proc shapes_of_bterm {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# A partition pin is one rectangle, so its box in the quad is the
# terminal's bounding box, on each layer that the pin uses
proc shapes_of_iterm {iterm} {
  set box [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend layers [[$geometry getTechLayer] getName]
    }
  }
  return [lmap layer [lsort -unique $layers] {list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

proc overlap {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr {$layer_a eq $layer_b && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set off_pin {}
set wired {}
set tile_ports [dict create]
foreach entry $feedthroughs {
  lassign $entry bterm partition_pins
  set port_shapes [shapes_of_bterm $bterm]
  set touching 0
  foreach iterm $partition_pins {
    dict set tile_ports [[$iterm getMTerm] getName] 1
    foreach pin_shape [shapes_of_iterm $iterm] {
      foreach port_shape $port_shapes {
        if {[overlap $pin_shape $port_shape]} {
          set touching 1
        }
      }
    }
  }
  if {!$touching || [llength $partition_pins] != 1} {
    lappend off_pin [$bterm getName]
  }
  if {[[$bterm getNet] getWire] ne "NULL"} {
    lappend wired [$bterm getName]
  }
}
set count [llength $feedthroughs]
if {[llength $off_pin] == 0} {
  pass feedthrough_pins "$count ports stand on the one partition pin of their net, on its layer"
} else {
  fail feedthrough_pins "[llength $off_pin] of $count ports do not stand on one partition pin: [lrange $off_pin 0 4]"
}
if {[llength $wired] == 0} {
  pass feedthrough_wires "$count ports reach their partition pin with no top-level wire"
} else {
  fail feedthrough_wires "[llength $wired] of $count ports have a top-level wire: [lrange $wired 0 4]"
}

# PARTITION PORT BUFFERS
# In the partition's routed netlist each of those ports meets exactly one
# cell, a buffer or a delay cell that hold repair put in its place.
set stream [open $tile_netlist]
set text [read $stream]
close $stream
set module_start [string first "module $partition_master" $text]
if {$module_start < 0} {
  fail port_buffers "$tile_netlist has no module $partition_master"
  exit 1
}
set loads [dict create]
foreach statement [split [string range $text $module_start end] ";"] {
  if {![regexp {^\s*(\w+)\s+\S+\s*\((.*)\)\s*$} $statement -> master pins]} {
    continue
  }
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
    if {[dict exists $tile_ports $net]} {
      dict lappend loads $net $master
    }
  }
}
set unbuffered {}
foreach port [dict keys $tile_ports] {
  if {![dict exists $loads $port]} {
    lappend unbuffered "$port (no cell)"
    continue
  }
  set masters [dict get $loads $port]
  if {[llength $masters] != 1 || ![regexp {^(BUF|HB)} [lindex $masters 0]]} {
    lappend unbuffered "$port ($masters)"
  }
}
set count [dict size $tile_ports]
if {[llength $unbuffered] == 0} {
  pass port_buffers "$count partition ports behind feed-through ports each meet one buffer"
} else {
  fail port_buffers "[llength $unbuffered] of $count partition ports lack a single buffer: [lrange $unbuffered 0 4]"
}

if {$failures > 0} {
  exit 1
}
