# DELAY CELLS AT HOLD MISSES
# Procedures of the ECO stages on routed databases. A hold miss that the
# threshold swaps leave takes delay cells right in front of its endpoint's
# pin, in rounds, each cell picked by what is still missing, while the
# endpoint's own setup slack pays for them. At SS an HB1xp67 adds up to about
# 26 ps, an HB2xp67 about 40 and an HB4xp67 about 60.
set eco_delay_cost {HB1xp67 30 HB2xp67 45 HB4xp67 70}
set eco_count 0
set eco_changed_nets {}

proc eco_delay_cell_for {missing} {
  if {$missing > 30} {
    return HB4xp67
  } elseif {$missing > 15} {
    return HB2xp67
  }
  return HB1xp67
}

# Endpoints under the hold margin whose setup slack pays for a cell, on the
# extracted wires. The names come first, since asking a pin for its setup
# slack retimes the design and leaves the path objects stale. Pins of the
# masters named in skip are left alone.
proc eco_hold_pins {hold_margin setup_margin skip} {
  set names [lmap path [find_timing_paths -path_delay min -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max [expr {double($hold_margin)}]] {
    get_full_name [get_property $path endpoint]
  }]
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master getName] in $skip} {
      continue
    }
    if {[get_property $pin slack_max] > [dict get $::eco_delay_cost HB1xp67] + $setup_margin} {
      lappend pins $name
      set ::eco_extracted_slack($name) [get_property $pin slack_min]
      set ::eco_extracted_setup($name) [get_property $pin slack_max]
    } else {
      puts "eco: no delay cell for $name, short of setup slack"
    }
  }
  puts "eco: [llength $pins] hold endpoints take delay cells"
  return $pins
}

proc eco_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc eco_cell_key {inst} {
  lassign [$inst getLocation] x y
  return "[[$inst getMaster] getName] [$inst getOrient] $x $y"
}

proc eco_net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [eco_cell_key [$iterm getInst]]"
  }
  return [lsort $pins]
}

proc eco_release_net {net why} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend ::eco_changed_nets [$net getName]
  puts "eco: [$net getName] rerouted for $why"
}

# The router's reports escape the brackets of bus names
proc eco_find {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {\\ {}} $name]]
  }
  return $found
}

# Every signal net's pins, so that the nets that an edit changes can be
# found afterwards
proc eco_net_keys {} {
  set keys [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set keys [$net getName] [eco_net_key $net]
    }
  }
  return $keys
}

# One pass: delay cells at the pins given, then only the changed nets are
# routed again. Returns the router's violations, or -1 when no cell went in.
proc eco_hold_pass {pins hold_margin setup_margin drc_report} {
  set block [ord::get_db_block]
  set nets_before [eco_net_keys]

  # Cells in place are locked, so that legalization moves the new ones only
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # The resizer inserts only on estimated parasitics, and the new wires are
  # extracted at the end. The estimate reads these short nets several
  # picoseconds away from the extraction, so each cell is chosen by the
  # extracted slack plus what the cells so far have added on the estimate.
  # Setup is judged the same way. On the estimate alone, the scan inputs'
  # first flops read 13 ps less setup slack than extracted, and the second
  # pass of run tile-route-10 put no cell on three of them at -4.5 ps of
  # hold with 47 ps of extracted setup slack.
  global_route -start_incremental
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  set masters [lmap {cell cost} $::eco_delay_cost {lindex [get_lib_cells */${cell}_ASAP7_75t_L] 0}]
  unset_dont_use $masters
  foreach name $pins {
    set start($name) [get_property [get_pins $name] slack_min]
    set start_setup($name) [get_property [get_pins $name] slack_max]
  }
  set count_before $::eco_count
  for {set round 0} {$round < 5} {incr round} {
    set inserted 0
    foreach name $pins {
      set pin [get_pins $name]
      set gained [expr {[get_property $pin slack_min] - $start($name)}]
      set missing [expr {$hold_margin - $::eco_extracted_slack($name) - $gained}]
      set cell [eco_delay_cell_for $missing]
      set setup [expr {$::eco_extracted_setup($name) + [get_property $pin slack_max] - $start_setup($name)}]
      if {$missing <= 0 || $setup < [dict get $::eco_delay_cost $cell] + $setup_margin} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      lassign [$db_pin getAvgXY] found x y
      if {!$found} {
        lassign [[$db_pin getInst] getLocation] x y
      }
      insert_buffer -buffer_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_L] 0] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$::eco_count -net_name eco_hold_net_$::eco_count
      incr ::eco_count
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set_dont_use $masters
  if {$::eco_count == $count_before} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    puts "eco: no endpoint's setup slack pays for a cell on the estimate, so nothing is rerouted"
    return -1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  connect_supplies $::design_power $::design_ground
  return [eco_reroute $nets_before $drc_report]
}

# Nets whose pins changed since the keys were taken lose their wires, and
# only they are routed again. Global routing must have been started
# incrementally before the edits.
proc eco_reroute {nets_before drc_report} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_key $net])} {
      eco_release_net $net "changed pins"
    }
  }
  global_route -end_incremental -congestion_report_file [report_path eco_congestion.rpt]

  # The clock nets' non-default rule is off while the router works on a
  # routed database: the router writes their pin ends with the default rule
  # and reads them back with the rule, and then reports spacing markers at
  # clock pins that it never clears.
  set rule_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend rule_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }

  # The router can stop with DRT-1231 on a pin of a net that kept its
  # wires (a done-merge flop's SE on run quad-route-6's database), and it
  # can leave shorts against wires that it holds (six, by the descriptor
  # memories' enables, on the same database). Such nets lose their wires
  # too, and the router starts again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
      if {[llength $stuck] == 0 || $attempt == 4} {
        error $message
      }
      foreach {line pin} $stuck {
        set split [string last / $pin]
        set inst [eco_find Inst [string range $pin 0 [expr {$split - 1}]]]
        eco_release_net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] $pin
      }
      continue
    }
    set violations [eco_violations $drc_report]
    if {$violations == 0 || $attempt == 4} {
      break
    }
    set stream [open $drc_report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    foreach name $names {
      eco_release_net [eco_find Net [string range $name 4 end]] "a router violation"
    }
  }
  foreach entry $rule_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  puts "eco: $::eco_count delay cells so far, [llength [lsort -unique $::eco_changed_nets]] nets rerouted,\
    $violations router violations"
  return $violations
}

# A pass's wires are extracted from the written database in a session of
# its own, since extraction drops the router's patches from the database
# that it reads, and the next pass works on the one held here
proc eco_extract {db spef} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit -threads 4 flow/common/extract.tcl \
    > [file rootname $spef].extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints $::env(SDC)
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# THRESHOLD SWAPS
# The kit's L and SL cells share footprint and pins, so a swap keeps every
# wire. The resizer's repair needs estimated parasitics, so the swaps are
# chosen on the extracted ones by walking the short paths.
proc flavour_twin {master_name flavour} {
  if {![regsub {_ASAP7_75t_(L|SL)$} $master_name "_ASAP7_75t_$flavour" twin] || $twin eq $master_name} {
    return ""
  }
  return [[ord::get_db] findMaster $twin]
}
proc swap_flavour {inst flavour} {
  set twin [flavour_twin [[$inst getMaster] getName] $flavour]
  if {$twin eq "" || $twin eq "NULL"} {
    return 0
  }
  return [expr {![catch {replace_cell [$inst getName] [$twin getName]}]}]
}
# Each path's cells are taken from the path's end back, and a swap stays
# only while its endpoint gains and the other kind of check keeps its margin
# or its slack before the swaps
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set db_pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$db_pin ne "NULL" && [$db_pin isOutputSignal]} {
      lappend cells [[$db_pin getInst] getName]
    }
  }
  return [lreverse $cells]
}

# The kind is max (setup, cells to SL) or min (hold, cells to L)
proc swap_short_paths {kind flavour margin} {
  set other [expr {$kind eq "max" ? "min" : "max"}]
  set other_margin [expr {$kind eq "max" ? $::hold_margin_ps : $::setup_margin_ps}]
  set other_floor [expr {min([sta::worst_slack -$other], $other_margin)}]
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    set short_paths {}
    foreach path [find_timing_paths -path_delay $kind -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max [expr {double($margin)}]] {
      lappend short_paths [list [get_property $path endpoint] [path_cells $path]]
    }
    if {[llength $short_paths] == 0} {
      break
    }
    foreach entry $short_paths {
      lassign $entry endpoint cells
      foreach name $cells {
        if {[get_property $endpoint slack_$kind] >= $margin} {
          break
        }
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        set slack [get_property $endpoint slack_$kind]
        if {[[$inst getMaster] isBlock] || ![swap_flavour $inst $flavour]} {
          continue
        }
        if {[get_property $endpoint slack_$kind] <= $slack || [sta::worst_slack -$other] < $other_floor} {
          replace_cell $name $master
        } else {
          incr count
        }
      }
    }
  }
  return $count
}
