source flow/common/setup.tcl
source flow/$::env(LEVEL)/setup.tcl
source [file join [file dirname [info script]] wires.tcl]

# SCRATCH BLOCK
# The router would move the wires of every net near the patch, clock
# trunks too, and read from the routed database it crashes. This session
# reads the patched DEF instead, holds the wires of every other net as
# obstructions, routes the changed nets alone and writes out their wires.
read_kit_lefs $design_macro_lefs
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The changed nets, the neighbours that an earlier round released, and
# the keep-out boxes that the checks of earlier rounds asked for
proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $lines {}]
}
set released_file [file join $::env(OUT) released.txt]
set released [read_lines $released_file]
set changed [concat [read_lines $::env(NETS)] $released]
set changed_set [dict create]
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    error "a1 route: no net $name in the DEF"
  }
  dict set changed_set $name 1
}

# A0'S PIN VIAS
# The routed nets' A0 wires go, and their V1 vias on pins are counted, so
# that the round can report how many pin vias moved. The router takes its
# own access points, so a via on M1 moves where a pin's access changes.
set pin_via [$tech findVia VIA12]
proc wire_pin_vias {wire} {
  set points {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA && [$decoder getTechVia] eq $::pin_via} {
      lappend points $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $points
}

set a0_vias {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    lappend a0_vias {*}[wire_pin_vias [$net getWire]]
    odb::dbWire_destroy [$net getWire]
  }
}

# Boxes where the check of an earlier round found a spacing fault to a
# held wire, kept clear of the routed nets on their layer
set keepouts 0
foreach line [read_lines [file join $::env(OUT) keepout.txt]] {
  lassign $line layer x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  incr keepouts
}

# HELD NETS
# Each shape of a held wire becomes a routing obstruction, and the net a
# special one that the router leaves alone. As special wiring the shapes
# would be spared the corner spacing rule, and as obstructions they are
# not. The shapes are also listed by layer, to find the net behind an
# obstruction in a fault.
array set held_shapes {}
proc hold_box {net layer x1 y1 x2 y2} {
  odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2
  lappend ::held_shapes([$layer getName]) [list $x1 $y1 $x2 $y2 [$net getName]]
}

proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
          set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
          foreach box [$via getBoxes] {
            hold_box $net [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }
        } else {
          hold_box $net [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# Held nets with a shape over a marker
proc held_nets_at {layer x1 y1 x2 y2} {
  set names {}
  if {![info exists ::held_shapes($layer)]} {
    return {}
  }
  foreach shape $::held_shapes($layer) {
    lassign $shape sx1 sy1 sx2 sy2 name
    if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_set [$net getName]]} {
    continue
  }
  hold_wire $net
  incr held
}
puts "a1 route: $held nets held, [llength $changed] to route, $keepouts keep-out boxes"

# ROUTING
# Signal layers only from M2, so that M1 and everything below it stay as
# they are
set_routing_layers -signal $design_signal_layers
global_route -congestion_report_file [file join $::env(OUT) congestion.rpt] -verbose
set drc_report [file join $::env(OUT) route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1

set violations 0
set blocking {}
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set violations [regexp -all -line {^\s*violation type:} $text]
  set dbu [$block getDbUnitsPerMicron]
  foreach {match sources bx1 by1 bx2 by2 layer} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    # A fault between routed nets alone is crowded by held wires, and the
    # held signal nets within 200 nm of it make room
    if {[string match *obstruction* $sources]} {
      lappend names {*}[held_nets_at $layer [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}] \
        [expr {round($bx2 * $dbu)}] [expr {round($by2 * $dbu)}]]
    } else {
      set grow [expr {round(0.2 * $dbu)}]
      foreach name [held_nets_at $layer [expr {round($bx1 * $dbu) - $grow}] \
          [expr {round($by1 * $dbu) - $grow}] [expr {round($bx2 * $dbu) + $grow}] \
          [expr {round($by2 * $dbu) + $grow}]] {
        set net [$block findNet $name]
        if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
          lappend names $name
        }
      }
    }
    foreach name $names {
      if {![dict exists $changed_set $name] && [lsearch -exact $blocking $name] < 0} {
        lappend blocking $name
      }
    }
  }
}

# RELEASED NEIGHBOURS
# A held wire can cover the only way into a spare pin that was tied in A0,
# or leave routed nets too little room. Such a neighbour is released, and
# the next round routes it again with the changed nets. Clock and supply
# nets are never released.
if {[llength $blocking] > 0} {
  foreach name $blocking {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      puts "a1 route: $name blocks the patch and cannot be released"
      exit 1
    }
  }
  set stream [open $released_file a]
  puts $stream [join $blocking \n]
  close $stream
  puts "a1 route: release [llength $blocking] held nets after $violations router violations: [join $blocking { }]"
  exit 1
}

# WIRES OUT
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
write_wires $changed $::env(OUTPUT)

# Pin vias that are not at A0's places
set new_vias 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach point [wire_pin_vias $wire] {
    if {[lsearch -exact $a0_vias $point] < 0} {
      incr new_vias
    }
  }
}
puts "a1 route: [llength $changed] nets routed ([llength $released] of them released neighbours),\
  [llength $unrouted] left without wires, $violations router violations,\
  $new_vias pin vias off A0's places"
if {[llength $unrouted] > 0 || $violations > 0} {
  puts "a1 route: unrouted [join $unrouted { }]"
  exit 1
}
