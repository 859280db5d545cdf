set level $::env(LEVEL)
set database $::env(DB)
set failures 0
set passes 0

proc pass {rule text} {
  incr ::passes
  puts [format "PASS  %-22s %s" $rule $text]
}

proc fail {rule text} {
  incr ::failures
  puts [format "FAIL  %-22s %s" $rule $text]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_centre {insts} {
  if {[llength $insts] == 0} {
    return ""
  }
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SETTINGS AND DATABASE
if {![file exists $database]} {
  puts "FAIL  database               $database does not exist"
  exit 1
}
source flow/common/kit.tcl
source flow/$level/setup.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A database before the clock tree is refused, since every spare flop then
# sits on the port's own net and the clock rule would pass on any of them.
# The tree builder names its buffers clkbuf_*.
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  puts "FAIL  clock_tree             $database has no clock tree (no clkbuf_* instance)"
  exit 1
}

# SPARE GROUPS
# The flow names a group's cells <group>_tie, <group>_tie_b and
# <group>_<cell>_<index>
proc logic_master {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

set groups [dict create]
set spare_flops {}
set spare_gates {}
set logic_cells {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![logic_master $master]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^(spare_.+)_(tie|tie_b|[a-z0-9]+_[0-9]+)$} [$inst getName] -> group]} {
    if {[$master getType] eq "CORE"} {
      lappend logic_cells $inst
    }
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  dict lappend groups $group $inst
  if {[string match SDFH* [$master getName]]} {
    lappend spare_flops [list $group $inst]
  } elseif {[$master getType] eq "CORE"} {
    lappend spare_gates $inst
  }
}
if {[dict size $groups] == 0} {
  puts "FAIL  spare_groups           no spare_* cell in $database"
  exit 1
}
puts [format "spare cells: %d groups, %d flops, %d gates" \
  [dict size $groups] [llength $spare_flops] [llength $spare_gates]]

# AREA
set share [expr {100.0 * $spare_area / $cell_area}]
set area_text [format "%.1f um2 of %.1f um2, %.2f%% of the cell area" $spare_area $cell_area $share]
if {$share >= 2.5 && $share <= 4.5} {
  pass spare_area "$area_text (planned 3%, allowed 2.5 to 4.5%)"
} else {
  fail spare_area "$area_text, outside 2.5 to 4.5%"
}

# REACH
# From the centre of every logic cell to the nearest group centre, the mean
# of its cells' centres. Tie cells hold constants and are left out.
set reach 25.0
set group_centres [lmap {group members} $groups {mean_centre $members}]
set worst 0
set worst_cell ""
set beyond 0
foreach inst $logic_cells {
  set point [centre $inst]
  set nearest ""
  foreach spot $group_centres {
    set distance [manhattan $point $spot]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {[um $nearest] > $reach} {
    incr beyond
  }
}
if {$beyond == 0} {
  pass spare_reach [format "%d logic cells within %.1f um of a group, at most %.1f um (%s)" \
    [llength $logic_cells] $reach [um $worst] $worst_cell]
} else {
  fail spare_reach [format "%d of %d logic cells farther than %.1f um from a group, worst %.1f um (%s)" \
    $beyond [llength $logic_cells] $reach [um $worst] $worst_cell]
}

# TIES
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]
        && [[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      return 1
    }
  }
  return 0
}

set inputs 0
set loose {}
foreach inst $spare_gates {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      if {![tied $iterm]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
foreach entry $spare_flops {
  set iterm [[lindex $entry 1] findITerm D]
  incr inputs
  if {![tied $iterm]} {
    lappend loose "[[lindex $entry 1] getName]/D"
  }
}
if {[llength $loose] == 0} {
  pass spare_ties "$inputs gate inputs and flop D pins on tie cells"
} else {
  fail spare_ties "[llength $loose] of $inputs spare inputs not on a tie cell: [join [lrange $loose 0 4] {, }]"
}

# CLOCKS
# A spare flop must see its domain's port through buffers and inverters
# alone. Revision A1 makes these flops the sticky error flag and its
# synchronizers without touching the tree, and a flop behind a clock gate
# would only sample while that gate is open.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {"" "an unconnected clock net"}
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] ""]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" "undriven net [$net getName]"]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
      return [list "" "[$driver getName] ($master)"]
    }
    set net "NULL"
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set net [$other getNet]
      }
    }
  }
  return {"" "a path deeper than 64 cells"}
}

# The status group's flops run on pclk, every other spare flop on clk
set group_domains {spare_status pclk}
proc domain_of {group} {
  if {[dict exists $::group_domains $group]} {
    return [dict get $::group_domains $group]
  }
  return clk
}

set wrong {}
set ungated [dict create clk {} pclk {}]
foreach entry $spare_flops {
  lassign $entry group inst
  lassign [clock_source [$inst findITerm CLK]] port blocker
  set domain [domain_of $group]
  if {$port eq $domain} {
    dict lappend ungated $domain $inst
  } elseif {$port eq ""} {
    lappend wrong "[$inst getName] through $blocker"
  } else {
    lappend wrong "[$inst getName] on $port, expected $domain"
  }
}
if {[llength $wrong] == 0} {
  pass spare_clocks [format "%d spare flops on ungated leaves (%d clk, %d pclk)" [llength $spare_flops] \
    [llength [dict get $ungated clk]] [llength [dict get $ungated pclk]]]
} else {
  fail spare_clocks "[llength $wrong] of [llength $spare_flops] spare flops: [join [lrange $wrong 0 2] {; }]"
}

# CHAINS
# Each spare flop must lie on a complete chain of its own domain. Chain 35
# is the top's pclk chain, and every other chain runs on clk. That each chain
# holds one clock is the floorplan check's chain_clocks rule.
proc chain_domain {port} {
  if {$::level eq "wml_quad" && $port eq "scan_in\[35\]"} {
    return pclk
  }
  return clk
}

proc forward_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets {*}[forward_nets [$other getNet]]
        }
      }
    }
  }
  return $nets
}

set flop_chain [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match scan_in* $port] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set members {}
  set complete 0
  while {$net ne "NULL" && [llength $members] < 100000} {
    set next ""
    foreach reached [forward_nets $net] {
      foreach out [$reached getBTerms] {
        if {[llength $members] > 0 && [string match scan_out* [$out getName]]} {
          set complete 1
        }
      }
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
          set next [$iterm getInst]
        }
      }
    }
    if {$complete || $next eq "" || [lsearch -exact $members $next] >= 0} {
      break
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  if {$complete} {
    foreach inst $members {
      dict set flop_chain [$inst getName] $port
    }
  }
}

set off_chain {}
foreach entry $spare_flops {
  lassign $entry group inst
  set name [$inst getName]
  if {![dict exists $flop_chain $name]} {
    lappend off_chain "$name on no complete chain"
  } elseif {[chain_domain [dict get $flop_chain $name]] ne [domain_of $group]} {
    lappend off_chain "$name on [dict get $flop_chain $name], a [chain_domain [dict get $flop_chain $name]] chain"
  }
}
if {[llength $off_chain] == 0} {
  pass spare_chains "[llength $spare_flops] spare flops on chains of their own domain"
} else {
  fail spare_chains "[llength $off_chain] spare flops: [join [lrange $off_chain 0 2] {; }]"
}

# RESPIN FLOPS
# The sticky error flag of revision A1 takes three flops on clk near the R
# channel's port register and three on pclk near the STATUS register. Near is
# within the reach above, from the flop's centre to the mean of the
# register's cell centres.
if {$level eq "wml_quad"} {
  foreach {domain pattern label} [list clk $axi_r_cells "R channel" pclk $status_cells "STATUS register"] {
    set rule [expr {$domain eq "clk" ? "respin_clk_flops" : "respin_pclk_flops"}]
    set register {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend register $inst
      }
    }
    set spot [mean_centre $register]
    if {$spot eq ""} {
      fail $rule "no cell matches $pattern"
      continue
    }
    set near {}
    foreach inst [dict get $ungated $domain] {
      set distance [um [manhattan [centre $inst] $spot]]
      if {$distance <= $reach} {
        lappend near [format %.1f $distance]
      }
    }
    set text [format "%d ungated %s spare flops within %.1f um of the %s (%s)" \
      [llength $near] $domain $reach $label $pattern]
    if {[llength $near] >= 3} {
      pass $rule "$text, at [join [lsort -real $near] { }] um"
    } else {
      fail $rule "$text, at least 3 needed"
    }
  }
}

puts "spare check: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
