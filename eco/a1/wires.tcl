# WIRES IN A TEXT FORM
# A net's wire as the decoder gives it, one operation a line, so that the
# wiring routed in the scratch session can be written into the real
# database. Paths that start at a junction are written as new paths at the
# junction's point, as the DEF reader and the router write them.
proc wire_operations {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set operations {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION {
        lappend operations [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_POINT {
        lappend operations [list point {*}[$decoder getPoint]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lappend operations [list point {*}[$decoder getPoint_ext]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend operations [list tech_via [[$decoder getTechVia] getName]]
      } \
      $::odb::dbWireDecoder_VIA {
        lappend operations [list via [[$decoder getVia] getName]]
      } \
      $::odb::dbWireDecoder_RECT {
        # getRect has no Tcl form, so the four offsets are read from the
        # wire's own data at the rectangle's entry
        set entry [$decoder getJunctionId]
        set offsets {}
        for {set i 0} {$i < 4} {incr i} {
          lappend offsets [$wire getData [expr {$entry + $i}]]
        }
        lappend operations [list rect {*}$offsets]
      } \
      $::odb::dbWireDecoder_ITERM - \
      $::odb::dbWireDecoder_BTERM {
      } \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } \
      default {
        error "wires: [[$wire getNet] getName] has a short, virtual wire or rule, which the copy does not carry"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $operations
}

# One line a net: its name, then its operations. A net may come with
# operations of its own to add (the pin vias). A net that the router left
# without a wire, since the patch left it one pin, is still written when it
# has such operations: the pin keeps A0's VIA12 as a stub of its own.
proc write_wires {names file {added {}}} {
  set block [ord::get_db_block]
  set stream [open $file w]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    set operations {}
    if {$wire ne "NULL"} {
      set operations [wire_operations $wire]
    } elseif {![dict exists $added $name]} {
      continue
    }
    if {[dict exists $added $name]} {
      lappend operations {*}[dict get $added $name]
    }
    puts $stream [list $name $operations]
  }
  close $stream
}

# PIN VIAS
# Revision A1 keeps M1 as A0 has it, and every VIA12 has an M1 enclosure.
# So each pin of a changed net keeps the VIA12s that A0 put on it, and the
# new wiring starts on their M2.
proc wire_via_points {wire via_name} {
  set points {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] && [$shape getTechVia] ne "NULL" && [[$shape getTechVia] getName] eq $via_name} {
        lappend points [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  return $points
}

# The points given that lie on the pin's shapes on a layer
proc points_on_pin {iterm layer_name points} {
  set found {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    if {[$layer getName] ne $layer_name} {
      continue
    }
    foreach point $points {
      lassign $point x y
      if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
        lappend found $point
      }
    }
  }
  return [lsort -unique $found]
}

# Rebuilds each net's wire in the open block. A block via of the scratch
# session must exist here under the same name.
proc read_wires {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set stream [open $file]
  set count 0
  while {[gets $stream line] >= 0} {
    lassign $line name operations
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "wires: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach operation $operations {
      set arguments [lassign $operation kind]
      switch -- $kind {
        path {
          lassign $arguments layer type
          $encoder newPath [$tech findLayer $layer] $type
        }
        point {
          $encoder addPoint {*}$arguments
        }
        tech_via {
          $encoder addTechVia [$tech findVia [lindex $arguments 0]]
        }
        via {
          set via [$block findVia [lindex $arguments 0]]
          if {$via eq "NULL"} {
            error "wires: no block via [lindex $arguments 0] for $name"
          }
          $encoder addVia $via
        }
        rect {
          $encoder addRect {*}$arguments
        }
      }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    incr count
  }
  close $stream
  return $count
}

# True when a fault's box on M2 lies exactly between the ends of two kept
# pin vias of different nets, along the track or across it. Each via is
# {x y net}, and the box and the via's M2 rectangle are in database units.
proc faces_pin_vias {layer box vias via_m2} {
  if {$layer ne "M2"} {
    return 0
  }
  lassign $box fx1 fy1 fx2 fy2
  lassign $via_m2 vx1 vy1 vx2 vy2
  set before {}
  set after {}
  foreach via $vias {
    lassign $via x y name
    if {$y + $vy1 <= $fy2 && $y + $vy2 >= $fy1} {
      if {abs($x + $vx2 - $fx1) <= 1} {
        lappend before $name
      }
      if {abs($x + $vx1 - $fx2) <= 1} {
        lappend after $name
      }
    }
    if {$x + $vx1 <= $fx2 && $x + $vx2 >= $fx1} {
      if {abs($y + $vy2 - $fy1) <= 1} {
        lappend before $name
      }
      if {abs($y + $vy1 - $fy2) <= 1} {
        lappend after $name
      }
    }
  }
  foreach first $before {
    foreach second $after {
      if {$first ne $second} {
        return 1
      }
    }
  }
  return 0
}

# The parts of a rectangle that none of the other rectangles cover, cut
# across its longer side
proc uncovered_boxes {rect others} {
  lassign $rect x1 y1 x2 y2
  set upright [expr {$y2 - $y1 >= $x2 - $x1}]
  set intervals [list [expr {$upright ? [list $y1 $y2] : [list $x1 $x2]}]]
  foreach other $others {
    lassign $other ox1 oy1 ox2 oy2
    if {$ox1 >= $x2 || $ox2 <= $x1 || $oy1 >= $y2 || $oy2 <= $y1} {
      continue
    }
    lassign [expr {$upright ? [list $oy1 $oy2] : [list $ox1 $ox2]}] cut1 cut2
    set kept {}
    foreach interval $intervals {
      lassign $interval low high
      if {$cut1 > $low} {
        lappend kept [list $low [expr {min($cut1, $high)}]]
      }
      if {$cut2 < $high} {
        lappend kept [list [expr {max($cut2, $low)}] $high]
      }
    }
    set intervals [lsearch -all -inline -not -regexp $kept {^(\S+) \1$}]
  }
  set boxes {}
  foreach interval $intervals {
    lassign $interval low high
    if {$high > $low} {
      lappend boxes [expr {$upright ? [list $x1 $low $x2 $high] : [list $low $y1 $high $y2]}]
    }
  }
  return $boxes
}
