# Every spare output gets a net of its own with a VIA12 on its pin and a
# short M2 stub. A metal-only change must leave M1 as it is, and each VIA12
# has an M1 enclosure, so a spare output that first gets its via in the
# change breaks that. Spare inputs have theirs on the tie nets already.

set access_block [ord::get_db_block]
set access_tech [ord::get_db_tech]
set access_m1 [$access_tech findLayer M1]
set access_m2 [$access_tech findLayer M2]
set access_via [$access_tech findVia VIA12]

# NETS ON SPARE OUTPUTS
set access_pins {}
foreach inst [$access_block getInsts] {
  if {![string match spare_* [$inst getName]] || [regexp {_tie(_b)?$} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
      continue
    }
    set net [odb::dbNet_create $access_block "[$inst getName]_[string tolower [[$iterm getMTerm] getName]]"]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    lappend access_pins $iterm
  }
}

# CANDIDATE VIAS
# Places where the router put a VIA12 on the same pin of the same cell in
# the same orientation elsewhere in the block, most used first, then every
# M2 track over the pin's vertical shapes.
set access_masters [dict create]
foreach iterm $access_pins {
  dict set access_masters [[[$iterm getInst] getMaster] getName] 1
}

proc via_points {wire} {
  set points {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] && [$shape getTechVia] eq $::access_via} {
        lappend points [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  return $points
}

proc pin_rects {iterm} {
  set rects {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    if {$layer eq $::access_m1} {
      lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $rects
}

proc on_rects {point rects} {
  lassign $point x y
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

set access_seen [dict create]
foreach net [$access_block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set outputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $access_masters [[[$iterm getInst] getMaster] getName]]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] == 0} {
    continue
  }
  set points [via_points [$net getWire]]
  foreach iterm $outputs {
    set inst [$iterm getInst]
    lassign [$inst getLocation] left bottom
    set rects [pin_rects $iterm]
    foreach point $points {
      if {[on_rects $point $rects]} {
        lassign $point x y
        dict incr access_seen [list [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getOrient] \
          [expr {$x - $left}] [expr {$y - $bottom}]]
      }
    }
  }
}

set access_rows [[$access_block findTrackGrid $access_m2] getGridY]
proc access_candidates {iterm} {
  set inst [$iterm getInst]
  set key [list [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getOrient]]
  lassign [$inst getLocation] left bottom
  set used {}
  dict for {seen count} $::access_seen {
    if {[lrange $seen 0 2] eq $key} {
      lappend used [list $count [expr {$left + [lindex $seen 3]}] [expr {$bottom + [lindex $seen 4]}]]
    }
  }
  set points {}
  foreach entry [lsort -integer -decreasing -index 0 $used] {
    lappend points [lrange $entry 1 2]
  }
  foreach rect [pin_rects $iterm] {
    lassign $rect x1 y1 x2 y2
    if {$x2 - $x1 != 18} {
      continue
    }
    foreach y $::access_rows {
      if {$y - 11 >= $y1 && $y + 11 <= $y2} {
        set point [list [expr {($x1 + $x2) / 2}] $y]
        if {[lsearch -exact $points $point] < 0} {
          lappend points $point
        }
      }
    }
  }
  return $points
}

# STUBS
# The stub runs 18 nm along the track from the via, so that via and wire
# make 41 nm of M2, over the layer's 37 nm minimum. The checker reads a
# wire only inside its net's guides, so each stub gets one on M1 and M2.
set stub_length 18

# The router reads guides by whole gcells, so each guide spans the gcells
# around its via
set access_grid [$access_block getGCellGrid]
if {$access_grid eq "NULL"} {
  error "spare access: the block has no gcell grid; the stage needs a routed database"
}
proc gcell_span {lines low high} {
  set lines [lsort -integer $lines]
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set start [lindex $lines 0]
  set end [expr {[lindex $lines end] + $step}]
  foreach line $lines {
    if {$line <= $low} {
      set start $line
    }
  }
  foreach line [lsort -integer -decreasing $lines] {
    if {$line > $high} {
      set end $line
    }
  }
  return [list $start $end]
}
proc draw_stub {net point direction} {
  lassign $point x y
  clear_stub $net
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $::access_m1 ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $::access_via
  $encoder addPoint [expr {$x + $direction * $::stub_length}] $y
  $encoder end
  odb::delete_dbWireEncoder $encoder
  lassign [gcell_span [$::access_grid getGridX] [expr {$x - 300}] [expr {$x + 300}]] x1 x2
  lassign [gcell_span [$::access_grid getGridY] [expr {$y - 300}] [expr {$y + 300}]] y1 y2
  set guide [odb::new_Rect $x1 $y1 $x2 $y2]
  foreach layer [list $::access_m1 $::access_m2] {
    odb::dbGuide_create $net $layer $layer $guide 0
  }
}

proc clear_stub {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}

# Faults of the router's checker in a box: the layers of each net's faults
proc net_faults {box report} {
  drt::check_drc -output_file $report -box $box
  set stream [open $report]
  set text [read $stream]
  close $stream
  set faults [dict create]
  foreach {match sources layer} [regexp -all -inline \
      {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      dict lappend faults [string range $source 4 end] $layer
    }
  }
  return $faults
}

# ROUNDS
# Each round draws every pending stub and checks them. A stub
# in a fault on M2 alone turns to the west, and one in a fault on M1 or V1,
# or already turned, takes the next place. The checker keeps the wires of a
# net that it has read once, so a stub that moves gets a new net, and the
# nets take their final names after the last round.
set access_pending {}
set access_none {}
foreach iterm $access_pins {
  set name [[$iterm getNet] getName]
  set access_places($name) [access_candidates $iterm]
  set access_place($name) 0
  set access_direction($name) 1
  set access_iterm($name) $iterm
  if {[llength $access_places($name)] == 0} {
    lappend access_none $name
  } else {
    lappend access_pending $name
  }
}

proc renew_net {iterm name} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    clear_stub $old
    odb::dbNet_destroy $old
  }
  set net [odb::dbNet_create $::access_block $name]
  $iterm connect $net
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  return $net
}

set access_report [report_path spare_access_drc.rpt]
for {set round 1} {$round <= 12 && [llength $access_pending] > 0} {incr round} {
  set points {}
  foreach name $access_pending {
    set net [renew_net $access_iterm($name) ${name}_$round]
    set point [lindex $access_places($name) $access_place($name)]
    draw_stub $net $point $access_direction($name)
    lappend points $point
  }

  # One check a round over every stub drawn, since each check reads the
  # whole design first
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - 500}] [expr {[tcl::mathfunc::min {*}$ys] - 500}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 500}] [expr {[tcl::mathfunc::max {*}$ys] + 500}]]
  set faults [net_faults $box $access_report]
  set waiting {}
  foreach name $access_pending {
    if {![dict exists $faults ${name}_$round]} {
      continue
    }
    clear_stub [$access_iterm($name) getNet]
    set layers [lsort -unique [dict get $faults ${name}_$round]]
    if {$layers eq "M2" && $access_direction($name) == 1} {
      set access_direction($name) -1
    } else {
      set access_direction($name) 1
      incr access_place($name)
    }
    if {$access_place($name) < [llength $access_places($name)]} {
      lappend waiting $name
    } else {
      lappend access_none $name
    }
  }
  puts "spare access: round $round, [llength $access_pending] stubs drawn, [llength $waiting] in faults"
  set access_pending $waiting
}
lappend access_none {*}$access_pending

# A spare output left without a clean stub goes back to no net
foreach iterm $access_pins {
  set net [$iterm getNet]
  regsub {_[0-9]+$} [$net getName] {} name
  $net clearGuides
  if {[lsearch -exact $access_none $name] >= 0} {
    clear_stub $net
    $net setDoNotTouch 0
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    [$iterm getInst] setDoNotTouch 1
    odb::dbNet_destroy $net
  } elseif {[$net getName] ne $name} {
    $net rename $name
  }
}

puts "spare access: [expr {[llength $access_pins] - [llength $access_none]}] of [llength $access_pins]\
  spare outputs have a VIA12 and stub"
if {[llength $access_none] > 0} {
  puts "spare access: none on [join $access_none { }]"
}
