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
# Every pin of a routed net keeps the VIA12s that A0 put on it, so that M1
# stays as it is. The patch session listed those of the changed nets. A
# released neighbour keeps its own pins, so its vias come from its A0 wire.
set pin_via [$tech findVia VIA12]
set m2 [$tech findLayer M2]
set pin_vias [dict create]
foreach line [read_lines [file join [file dirname $::env(NETS)] pin_vias.txt]] {
  lassign $line inst pin x y
  dict lappend pin_vias "$inst $pin" [list $x $y]
}
foreach name $released {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set points [wire_via_points [$net getWire] VIA12]
  foreach iterm [$net getITerms] {
    foreach point [points_on_pin $iterm M1 $points] {
      dict lappend pin_vias "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" $point
    }
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Such a pin leaves its net in this session, and the M2 of each of its
# vias becomes a pin of the net in its place. The router then reaches the
# pin at A0's via and adds no VIA12 of its own there, and the vias are put
# back into the wires written out.
foreach box [$pin_via getBoxes] {
  if {[$box getTechLayer] eq $m2} {
    set via_m2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set a0_vias {}
set via_operations [dict create]
set via_pins 0
foreach name $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    if {![dict exists $pin_vias $key]} {
      continue
    }
    $iterm disconnect
    foreach point [dict get $pin_vias $key] {
      lassign $point x y
      lassign $via_m2 x1 y1 x2 y2
      set bterm [odb::dbBTerm_create $net a1_pin_via_[incr via_pins]]
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m2 [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
      $bpin setPlacementStatus FIRM
      dict lappend via_operations $name [list path M1 ROUTED] [list point $x $y] [list tech_via VIA12]
      lappend a0_vias [list $x $y $name]
    }
  }
}

# A pin with a shape on M2 of its own (XOR2's inputs, a scan flop's SE)
# had no VIA12 in A0, which reached it on that M2. V1 is closed over the
# rest of its M1, so that the router reaches it there again.
set v1 [$tech findLayer V1]
set closed_pins 0
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set m1_rects {}
    set m2_rects {}
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      switch -- [$layer getName] {
        M1 {lappend m1_rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]}
        M2 {lappend m2_rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]}
      }
    }
    if {[llength $m2_rects] == 0} {
      continue
    }
    foreach rect $m1_rects {
      foreach box [uncovered_boxes $rect $m2_rects] {
        odb::dbObstruction_create $block $v1 {*}$box
      }
    }
    incr closed_pins
  }
}

# Boxes where the check of an earlier round found a spacing fault to a
# held wire, kept clear of the routed nets on their layer. A box that comes
# within 40 nm of a kept pin via is left out, since a net released after
# the box was made must reach its pin there: on run tile-a1-4 such a box
# lay over a released scan net's via, and the router shorted the net to it.
set keepouts 0
set via_room 40
foreach line [read_lines [file join $::env(OUT) keepout.txt]] {
  lassign $line layer x1 y1 x2 y2
  set over_via 0
  if {$layer eq "M2"} {
    lassign $via_m2 vx1 vy1 vx2 vy2
    foreach via $a0_vias {
      lassign $via x y
      if {$x + $vx1 - $via_room <= $x2 && $x + $vx2 + $via_room >= $x1
          && $y + $vy1 - $via_room <= $y2 && $y + $vy2 + $via_room >= $y1} {
        set over_via 1
        break
      }
    }
  }
  if {$over_via} {
    continue
  }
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
  lassign $::held_region rx1 ry1 rx2 ry2
  if {$x2 < $rx1 || $x1 > $rx2 || $y2 < $ry1 || $y1 > $ry2} {
    return
  }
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

# Only shapes near the changed nets' pins become obstructions. The router
# has no work elsewhere, and a whole partition of them made each round's
# detailed routing take about half an hour (run tile-a1-1).
set region_margin [expr {20 * [$block getDbUnitsPerMicron]}]
set region {}
foreach name $changed {
  set net [$block findNet $name]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[llength $region] == 0} {
      set region $corners
    } else {
      lassign $region x1 y1 x2 y2
      set region [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
}
lassign $region x1 y1 x2 y2
set held_region [list [expr {$x1 - $region_margin}] [expr {$y1 - $region_margin}] \
  [expr {$x2 + $region_margin}] [expr {$y2 + $region_margin}]]

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_set [$net getName]]} {
    continue
  }
  hold_wire $net
  incr held
}
set dbu [$block getDbUnitsPerMicron]
puts "a1 route: $held nets held, [llength $changed] to route, $keepouts keep-out boxes,\
  $closed_pins pins reached on their own M2, obstructions in\
  ([join [lmap value $held_region {format %.1f [expr {double($value) / $dbu}]}] {, }]) um"

# ROUTING
# Signal layers only from M2, so that M1 and everything below it stay as
# they are
set_routing_layers -signal $design_signal_layers
global_route -congestion_report_file [file join $::env(OUT) congestion.rpt] -verbose
set drc_report [file join $::env(OUT) route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1

set violations 0
set pin_via_faults 0
set blocking {}
set stub_keepouts {}
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set violations [regexp -all -line {^\s*violation type:} $text]
  set dbu [$block getDbUnitsPerMicron]
  foreach {match type sources bx1 by1 bx2 by2 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    set box [lmap value [list $bx1 $by1 $bx2 $by2] {expr {round($value * $dbu)}}]
    # Two kept vias of different nets, which were one tie net's in A0, can
    # face each other on one M2 track closer than the end-of-line rules
    # allow. Neither can move, so no round clears such a fault; sign-off's
    # routing check fails on it too (tile-a1-2).
    if {![string match *obstruction* $sources] && [faces_pin_vias $layer $box $a0_vias $via_m2]} {
      puts "a1 route: $type on $layer between the A0 pin vias of [string map {\\ ""} [join $names { and }]]"
      incr pin_via_faults
      continue
    }
    # A fault between routed nets alone is crowded by held wires, and the
    # held signal nets within 200 nm of it make room
    if {[string match *obstruction* $sources]} {
      lappend names {*}[held_nets_at $layer {*}$box]
      # A spare output's access stub has one pin, so a released stub gets
      # no wire in the round and its A0 wire comes back beside the new
      # ones. The fault's place becomes a keep-out box instead.
      foreach name $names {
        set net [$block findNet $name]
        if {![dict exists $changed_set $name] && $net ne "NULL"
            && [$net getITermCount] + [$net getBTermCount] < 2} {
          lassign $box fx1 fy1 fx2 fy2
          lappend stub_keepouts [list $layer [expr {$fx1 - 20}] [expr {$fy1 - 20}] \
            [expr {$fx2 + 20}] [expr {$fy2 + 20}]]
        }
      }
    } else {
      set grow [expr {round(0.2 * $dbu)}]
      lassign $box fx1 fy1 fx2 fy2
      foreach name [held_nets_at $layer [expr {$fx1 - $grow}] [expr {$fy1 - $grow}] \
          [expr {$fx2 + $grow}] [expr {$fy2 + $grow}]] {
        set net [$block findNet $name]
        if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
          lappend names $name
        }
      }
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
      }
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
if {[llength $blocking] > 0 || [llength $stub_keepouts] > 0} {
  foreach name $blocking {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      puts "a1 route: $name blocks the patch and cannot be released"
      exit 1
    }
  }
  if {[llength $blocking] > 0} {
    set stream [open $released_file a]
    puts $stream [join $blocking \n]
    close $stream
  }
  if {[llength $stub_keepouts] > 0} {
    set stream [open [file join $::env(OUT) keepout.txt] a]
    puts $stream [join $stub_keepouts \n]
    close $stream
  }
  puts "a1 route: release [llength $blocking] held nets and keep [llength $stub_keepouts] places clear\
    after $violations router violations: [join $blocking { }]"
  exit 1
}

# M2 PATCHES ON KEPT PIN VIAS
# Where the router stacks a VIA23 on a kept pin via, the two via pads are
# all the M2 there (0.000504 um2 against the rule's 0.000666), and the pin
# that stood in for them in this session is spared the minimum area rule.
# Run quad-a1-2 left six such faults and tile-a1-4 four, most with a V1
# enclosure fault of the deck beside them. A pin that the patch leaves
# alone on its net keeps its via as a stub with no wire, and the same pad
# alone is then all its M2. A via with no M2 segment of its net on it gets
# a patch 10 nm longer along its track, on the side with more room to the
# next M2 shape of another net.
proc m2_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        if {[[$shape getTechLayer] getName] eq "M2"} {
          lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] segment]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M2"} {
          lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] pad]
        }
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  return $rects
}

set other_m2 {}
if {[info exists held_shapes(M2)]} {
  set other_m2 $held_shapes(M2)
}
array set own_m2 {}
foreach name $changed {
  set own_m2($name) [m2_rects [$block findNet $name]]
  foreach rect $own_m2($name) {
    lappend other_m2 [list {*}[lrange $rect 0 3] $name]
  }
}
lassign $via_m2 vx1 vy1 vx2 vy2
foreach via $a0_vias {
  lassign $via x y name
  lappend other_m2 [list [expr {$x + $vx1}] [expr {$y + $vy1}] [expr {$x + $vx2}] [expr {$y + $vy2}] $name]
}

set patch_length [expr {round(0.010 * $dbu)}]
set patches 0
foreach via $a0_vias {
  lassign $via x y name
  set covered 0
  foreach rect $own_m2($name) {
    lassign $rect rx1 ry1 rx2 ry2 kind
    if {$kind eq "segment" && $rx1 <= $x && $rx2 >= $x && $ry1 <= $y && $ry2 >= $y} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  set left_room $dbu
  set right_room $dbu
  foreach rect $other_m2 {
    lassign $rect rx1 ry1 rx2 ry2 owner
    if {$owner eq $name || $ry2 <= $y + $vy1 || $ry1 >= $y + $vy2} {
      continue
    }
    if {$rx2 <= $x + $vx1} {
      set room [expr {$x + $vx1 - $rx2}]
      set left_room [expr {min($left_room, $room)}]
    } elseif {$rx1 >= $x + $vx2} {
      set room [expr {$rx1 - $x - $vx2}]
      set right_room [expr {min($right_room, $room)}]
    }
  }
  if {$left_room >= $right_room} {
    set patch [list [expr {$vx1 - $patch_length}] $vy1 $vx2 $vy2]
  } else {
    set patch [list $vx1 $vy1 [expr {$vx2 + $patch_length}] $vy2]
  }
  dict lappend via_operations $name [list path M2 ROUTED] [list point $x $y] [list rect {*}$patch]
  incr patches
}
puts "a1 route: $patches kept pin vias without an M2 segment of their net take an M2 patch"

# CORNERS BETWEEN KEPT PIN VIAS
# Two kept pin vias of different nets on neighbouring M2 tracks, one pitch
# apart along them, meet corner to corner closer than M2's 20 nm corner
# spacing. In A0 a wire of one of them ran on past the other's pad, so the
# two ran side by side; the ECO router may end that wire at its own pad
# (run quad-a1-3, the tie nets spare_01_low and spare_01_low_b), and no
# round can move either via. The pad with more room along its track is then
# drawn on to end flush with the other's, which restores the side-by-side
# run, when that leaves M2's 31 nm end-to-end spacing to the next shape of
# another net on its track.
set corner_spacing [expr {round(0.020 * $dbu)}]
set end_gap [expr {round(0.031 * $dbu)}]
set pad_width [expr {$vx2 - $vx1}]
set pad_height [expr {$vy2 - $vy1}]
proc track_room {x y name side} {
  upvar vx1 vx1 vy1 vy1 vx2 vx2 vy2 vy2 other_m2 other_m2 dbu dbu
  set room $dbu
  foreach rect $other_m2 {
    lassign $rect rx1 ry1 rx2 ry2 owner
    if {$owner eq $name || $ry2 <= $y + $vy1 || $ry1 >= $y + $vy2} {
      continue
    }
    if {$side > 0 && $rx1 >= $x + $vx2} {
      set room [expr {min($room, $rx1 - $x - $vx2)}]
    } elseif {$side < 0 && $rx2 <= $x + $vx1} {
      set room [expr {min($room, $x + $vx1 - $rx2)}]
    }
  }
  return $room
}
# True where M2 of the net's own runs on from its pad at (x, y) to the side
proc runs_on {name x y side} {
  upvar vx1 vx1 vy1 vy1 vx2 vx2 vy2 vy2 own_m2 own_m2
  foreach own $own_m2($name) {
    lassign $own ox1 oy1 ox2 oy2
    if {$oy1 < $y + $vy2 && $oy2 > $y + $vy1 && $ox1 <= $x + $vx2 && $ox2 >= $x + $vx1
        && (($side > 0 && $ox2 > $x + $vx2) || ($side < 0 && $ox1 < $x + $vx1))} {
      return 1
    }
  }
  return 0
}
set corner_patches 0
set corner_left 0
for {set i 0} {$i < [llength $a0_vias]} {incr i} {
  lassign [lindex $a0_vias $i] x y name
  for {set j [expr {$i + 1}]} {$j < [llength $a0_vias]} {incr j} {
    lassign [lindex $a0_vias $j] x2 y2 name2
    set gap_x [expr {abs($x2 - $x) - $pad_width}]
    set gap_y [expr {abs($y2 - $y) - $pad_height}]
    if {$name eq $name2 || $gap_x <= 0 || $gap_y <= 0 || $gap_x >= $corner_spacing
        || $gap_y >= $corner_spacing} {
      continue
    }
    set shift [expr {abs($x2 - $x)}]
    set side [expr {$x2 > $x ? 1 : -1}]
    if {[runs_on $name $x $y $side] || [runs_on $name2 $x2 $y2 [expr {-$side}]]} {
      continue
    }
    set room [track_room $x $y $name $side]
    set room2 [track_room $x2 $y2 $name2 [expr {-$side}]]
    if {max($room, $room2) - $shift < $end_gap} {
      puts "a1 route: kept pin vias of [string map {\\ ""} $name] and [string map {\\ ""} $name2] meet\
        corner to corner with no room to join them"
      incr corner_left
      continue
    }
    if {$room >= $room2} {
      set patch [expr {$side > 0 ? [list $vx1 $vy1 [expr {$vx2 + $shift}] $vy2]
        : [list [expr {$vx1 - $shift}] $vy1 $vx2 $vy2]}]
      dict lappend via_operations $name [list path M2 ROUTED] [list point $x $y] [list rect {*}$patch]
      lappend other_m2 [list [expr {$x + [lindex $patch 0]}] [expr {$y + $vy1}] \
        [expr {$x + [lindex $patch 2]}] [expr {$y + $vy2}] $name]
    } else {
      set patch [expr {$side < 0 ? [list $vx1 $vy1 [expr {$vx2 + $shift}] $vy2]
        : [list [expr {$vx1 - $shift}] $vy1 $vx2 $vy2]}]
      dict lappend via_operations $name2 [list path M2 ROUTED] [list point $x2 $y2] [list rect {*}$patch]
      lappend other_m2 [list [expr {$x2 + [lindex $patch 0]}] [expr {$y2 + $vy1}] \
        [expr {$x2 + [lindex $patch 2]}] [expr {$y2 + $vy2}] $name2]
    }
    incr corner_patches
  }
}
puts "a1 route: $corner_patches pairs of kept pin vias joined side by side, $corner_left left corner to corner"

# The same corner between a kept pin via and a held M2 shape of another net,
# such as a spare output's access stub: in run tile-a1-7 the rerouted tie
# nets left five such corners at their kept vias. The pad is drawn on past
# the held shape's near end, flush with its far end when that shape is
# short, by one pad width otherwise.
set held_corner_patches 0
# Held M2 shapes in bins of 100 database units along y
set held_bins [dict create]
if {[info exists held_shapes(M2)]} {
  foreach rect $held_shapes(M2) {
    lassign $rect rx1 ry1 rx2 ry2
    for {set bin [expr {$ry1 / 100}]} {$bin <= $ry2 / 100} {incr bin} {
      dict lappend held_bins $bin $rect
    }
  }
}
foreach via $a0_vias {
  lassign $via x y name
  set px1 [expr {$x + $vx1}]
  set px2 [expr {$x + $vx2}]
  set py1 [expr {$y + $vy1}]
  set py2 [expr {$y + $vy2}]
  set near {}
  for {set bin [expr {($py1 - $corner_spacing) / 100}]} {$bin <= ($py2 + $corner_spacing) / 100} {incr bin} {
    if {[dict exists $held_bins $bin]} {
      lappend near {*}[dict get $held_bins $bin]
    }
  }
  foreach rect [lsort -unique $near] {
    lassign $rect rx1 ry1 rx2 ry2 owner
    if {$owner eq $name} {
      continue
    }
    set gap_x [expr {max($rx1 - $px2, $px1 - $rx2)}]
    set gap_y [expr {max($ry1 - $py2, $py1 - $ry2)}]
    if {$gap_x <= 0 || $gap_y <= 0 || $gap_x >= $corner_spacing || $gap_y >= $corner_spacing} {
      continue
    }
    set side [expr {$rx1 >= $px2 ? 1 : -1}]
    # The corner is the pad's only where no M2 of its own net runs on from
    # the pad towards the held shape
    if {[runs_on $name $x $y $side]} {
      continue
    }
    set length [expr {$rx2 - $rx1}]
    set reach [expr {$length <= 2 * $pad_width ? $length : $pad_width}]
    set shift [expr {$gap_x + $reach}]
    if {[track_room $x $y $name $side] - $shift < $end_gap} {
      puts "a1 route: kept pin via of [string map {\\ ""} $name] meets [string map {\\ ""} $owner]\
        corner to corner with no room to join them"
      incr corner_left
      continue
    }
    set patch [expr {$side > 0 ? [list $vx1 $vy1 [expr {$vx2 + $shift}] $vy2]
      : [list [expr {$vx1 - $shift}] $vy1 $vx2 $vy2]}]
    dict lappend via_operations $name [list path M2 ROUTED] [list point $x $y] [list rect {*}$patch]
    lappend other_m2 [list [expr {$x + [lindex $patch 0]}] $py1 [expr {$x + [lindex $patch 2]}] $py2 $name]
    incr held_corner_patches
  }
}
puts "a1 route: $held_corner_patches kept pin vias drawn on past a held shape's corner,\
  $corner_left left corner to corner"

# WIRES OUT
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
write_wires $changed $::env(OUTPUT) $via_operations
set stream [open [file join $::env(OUT) kept_vias.txt] w]
puts $stream [join $a0_vias \n]
close $stream

# VIA12s that the router put on pins that had none in A0, such as a spare
# output without an access stub, change M1
set new_vias 0
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach point [wire_via_points $wire VIA12] {
    incr new_vias
    set pins {}
    foreach iterm [$net getITerms] {
      if {[llength [points_on_pin $iterm M1 [list $point]]] > 0} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    puts "a1 route: new VIA12 on [string map {\\ ""} $name] at ([join $point {, }]), pins [join $pins { }]"
  }
}
puts "a1 route: [llength $changed] nets routed ([llength $released] of them released neighbours),\
  [llength $unrouted] left without wires, $violations router violations,\
  [llength $a0_vias] pin vias of A0 kept, $new_vias new, $pin_via_faults faults between kept pin vias"
if {[llength $unrouted] > 0 || $violations > $pin_via_faults} {
  puts "a1 route: unrouted [join $unrouted { }]"
  exit 1
}
