# Centres of the placed logic cells, in DBU: {x y} pairs
proc logic_cell_centres {} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centres
}

# Spots for the groups: one at the mean of the logic in each square of a
# grid, then one on each point of a fine grid over the free core that is
# still farther than reach (Manhattan) from every spot. The points cover the
# whole core outside the macros, so repair and hold buffers that come after
# the spares, often at the core's edges, are covered as well.
proc spare_group_spots {pitch reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr {round($pitch * $dbu)}]
  set limit [expr {round($reach * $dbu)}]

  array set sum_x {}
  array set sum_y {}
  array set count {}
  foreach centre [logic_cell_centres] {
    lassign $centre x y
    set key [expr {($x - [$core xMin]) / $step}],[expr {($y - [$core yMin]) / $step}]
    set sum_x($key) [expr {[info exists sum_x($key)] ? $sum_x($key) + $x : $x}]
    set sum_y($key) [expr {[info exists sum_y($key)] ? $sum_y($key) + $y : $y}]
    incr count($key)
  }
  set spots {}
  foreach key [lsort -dictionary [array names count]] {
    lappend spots [list [expr {$sum_x($key) / $count($key)}] [expr {$sum_y($key) / $count($key)}]]
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set grain [expr {round(2 * $dbu)}]
  for {set y [expr {[$core yMin] + $grain / 2}]} {$y < [$core yMax]} {incr y $grain} {
    for {set x [expr {[$core xMin] + $grain / 2}]} {$x < [$core xMax]} {incr x $grain} {
      set free 1
      foreach box $macros {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set covered 0
      foreach spot $spots {
        lassign $spot sx sy
        if {abs($sx - $x) + abs($sy - $y) <= $limit} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend spots [list $x $y]
      }
    }
  }
  return $spots
}

# Largest Manhattan distance in um from a logic cell to its nearest spare
# group
proc spare_reach {prefix} {
  set block [ord::get_db_block]
  set spots {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_*_tie [$inst getName]]} {
      lappend spots [$inst getLocation]
    }
  }
  set worst 0.0
  foreach centre [logic_cell_centres] {
    lassign $centre x y
    set nearest Inf
    foreach spot $spots {
      lassign $spot sx sy
      set nearest [expr {min($nearest, abs($sx - $x) + abs($sy - $y))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return [expr {$worst / [$block getDbUnitsPerMicron]}]
}

# Mean position in DBU of the instances whose names match a pattern
proc cells_centre {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no instance matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A new cell's supply pins go straight to the level's supply nets, since
# global_connect passes over dont_touch instances
proc connect_cell_supplies {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER   {$iterm connect [$block findNet $::design_power]}
      GROUND  {$iterm connect [$block findNet $::design_ground]}
    }
  }
}

# Inputs take the two tie nets in turn from west to east, and again along
# each row once placement is legal (alternate_spare_ties).
proc add_spare_cell {name master x y ties} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set west ""
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$west eq "" || $centre < $west} {
            set west $centre
          }
        }
      }
      lappend inputs [list $west $iterm]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $inputs] {
    [lindex $entry 1] connect [lindex $ties [expr {$index % 2}]]
    incr index
  }
  connect_cell_supplies $inst
  return $inst
}

# The SE net of the scan flop nearest to a spot, so that a spare flop takes
# the branch of the enable tree that repair built there
proc nearest_scan_enable {x y scan_prefix} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $scan_prefix* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no $scan_prefix flop to take a scan enable from"
  }
  return [[$best findITerm SE] getNet]
}

# A group's two tie cells, <group>_tie and <group>_tie_b, on the nets
# <group>_low and <group>_low_b. Returns the cells and nets in that order.
proc add_ties {name x y} {
  set block [ord::get_db_block]
  set held {}
  foreach suffix {"" _b} {
    set tie_cell [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell TIELOx1]] ${name}_tie$suffix]
    $tie_cell setLocation $x $y
    $tie_cell setPlacementStatus PLACED
    connect_cell_supplies $tie_cell
    set tie [odb::dbNet_create $block ${name}_low$suffix]
    [$tie_cell findITerm L] connect $tie
    lappend held $tie_cell $tie
  }
  return $held
}

# One group at a spot: two tie cells and their nets, then the cells of a
# recipe ({base count ...}). Gate inputs hang on the ties. A spare flop takes the
# group's own clock net, the scan enable of the nearest scan flop and a tied
# D, and joins a chain when the chains are stitched. Returns the tie cells,
# their nets and the gates, which set_spares_dont_touch marks once every
# group is connected, since a dont_touch net takes no new connection
# (ODB-0373). Flops stay free of dont_touch, which would stop the clock tree
# builder.
proc insert_spare_group {name spot cells clock_net} {
  set block [ord::get_db_block]
  lassign $spot x y
  set held [add_ties $name $x $y]
  set ties [list [lindex $held 1] [lindex $held 3]]
  set enable_net [nearest_scan_enable $x $y SDF]

  set serial 0
  foreach {base count} $cells {
    for {set i 0} {$i < $count} {incr i} {
      set inst [add_spare_cell ${name}_[string tolower $base]_[incr serial] [kit_cell $base] $x $y $ties]
      if {[string match SDF* $base]} {
        foreach {pin net} [list CLK $clock_net SE $enable_net] {
          [$inst findITerm $pin] disconnect
          [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SI] disconnect
      } else {
        lappend held $inst
      }
    }
  }
  return $held
}

# Once placement is legal, each group's inputs take its two tie nets in
# turn along each row from west to east, across cell edges too, and the
# spare cells are held in place. The router then keeps the VIA12s of
# neighbouring inputs apart, since they are on two nets, and a metal-only
# change can give them two nets as well. On one tie net A0 had put such
# vias on one M2 track with their ends 26 nm apart, or at the corners of
# two neighbouring cells, which revision A1 could not give to two nets
# (runs tile-a1-2 and tile-a1-3).
proc alternate_spare_ties {} {
  set block [ord::get_db_block]
  set changed 0
  foreach tie [$block getNets] {
    if {![regexp {^spare_.+_low$} [$tie getName]]} {
      continue
    }
    set ties [list $tie [$block findNet [$tie getName]_b]]
    if {[lindex $ties 1] eq "NULL"} {
      error "spares: [$tie getName] has no second tie net"
    }
    set inputs {}
    foreach net $ties {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set box [$iterm getBBox]
          lappend inputs [list [lindex [[$iterm getInst] getLocation] 1] \
            [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
        }
      }
    }
    set row ""
    set index 0
    foreach entry [lsort -command compare_row_x $inputs] {
      lassign $entry y x iterm
      if {$y ne $row} {
        set row $y
        set index 0
      }
      set net [lindex $ties [expr {$index % 2}]]
      incr index
      if {[$iterm getNet] eq $net} {
        continue
      }
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach tie_net $ties {
        $tie_net setDoNotTouch 0
      }
      $iterm disconnect
      $iterm connect $net
      foreach tie_net $ties {
        $tie_net setDoNotTouch 1
      }
      $inst setDoNotTouch $held
      incr changed
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  return $changed
}

proc compare_row_x {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return 0
}

proc set_spares_dont_touch {objects} {
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

# Spare cells for metal-only changes, in groups of a few units of the recipe
# at one spot among the logic. The plain groups share about area_fraction of
# the cell area, and each rich spot gets the recipe and rich_recipe. Every
# group here hangs its flops on the clock net named; a level with several
# clocks builds its groups with insert_spare_group.
proc insert_spare_groups {prefix recipe rich_recipe rich_spots area_fraction pitch reach
                          clock} {
  set block [ord::get_db_block]
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net $clock"
  }

  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
  }
  set unit_area 0.0
  foreach {base count} $recipe {
    set unit_area [expr {$unit_area + $count * [master_area [[ord::get_db] findMaster [kit_cell $base]]]}]
  }

  set spots [spare_group_spots $pitch $reach]
  set units [expr {max(1, round($area_fraction * $cell_area / $unit_area / [llength $spots]))}]
  set unit_recipe [lmap {base count} $recipe {list $base [expr {$count * $units}]}]
  set groups [concat [lmap spot $spots {list $spot [concat {*}$unit_recipe]}] \
    [lmap spot $rich_spots {list $spot [concat {*}$unit_recipe $rich_recipe]}]]

  set index 0
  set held {}
  foreach group $groups {
    lassign $group spot cells
    lappend held {*}[insert_spare_group [format "%s_%02d" $prefix $index] $spot $cells $clock_net]
    incr index
  }
  set_spares_dont_touch $held

  set added 0
  set added_area 0.0
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      incr added
      set added_area [expr {$added_area + [master_area [$inst getMaster]]}]
    }
  }
  puts [format "spares: %d groups, %d cells, %.1f um2 (%.1f%% of cell area)" \
    [llength $groups] $added $added_area [expr {100 * $added_area / $cell_area}]]
}
