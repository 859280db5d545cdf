source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/wml_quad/setup.tcl

read_kit_lefs $design_macro_lefs
set ::clock_tree_built 1
open_corners $::env(INPUT)

# EXTRACTED PARASITICS
# The constraints are read again on the routed stage's own extraction, since
# the port budgets follow the mean clock arrival
set input_spef [file rootname $::env(INPUT)].spef
proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_extracted $input_spef
read_constraints $::env(SDC)
read_extracted $input_spef

# The margins cover the difference between this extraction and sign-off's
# own. Run quad-route-6 missed hold by 3.6 ps at FF on a descriptor memory's
# chip enable, read alike by both.
set setup_margin_ps 5
set hold_margin_ps 5
proc report_state {when} {
  puts [format "eco: %s, setup %.1f ps, hold %.1f ps, %d slew violations" $when \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
}
report_state before

# THRESHOLD SWAPS
# The kit's L and SL cells share footprint and pins, so a swap keeps every
# wire
set block [ord::get_db_block]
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
set swaps [dict create slew 0 setup 0 hold 0]

# Slew: drivers of the nets over the limit become SL, while hold keeps 3 ps
# or its slack before the swap
set hold_floor [expr {min([sta::worst_slack -min], 3.0)}]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slew_report [sta::redirect_string_end]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
  set net [[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] && [swap_flavour $inst SL]} {
      if {[sta::worst_slack -min] < $hold_floor} {
        replace_cell [$inst getName] $master
      } else {
        dict incr swaps slew
      }
    }
  }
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
dict set swaps setup [swap_short_paths max SL $setup_margin_ps]
dict set swaps hold [swap_short_paths min L $hold_margin_ps]
puts "eco: [dict get $swaps slew] slew, [dict get $swaps setup] setup and [dict get $swaps hold] hold threshold swaps"
report_state "after threshold swaps"

# DELAY CELLS
# A hold miss that the swaps leave takes delay cells right in front of its
# endpoint's pin, in rounds, each cell picked by what is still missing,
# while the endpoint's own setup slack pays for them. The memories want
# 50 ps of hold at every input pin, and their paths start at registers
# beside them. At SS an HB1xp67 adds up to about 26 ps, an HB2xp67 about 40
# and an HB4xp67 about 60. The endpoints are named first, since asking a pin
# for its setup slack retimes the design and leaves the path objects stale.
set delay_cost {HB1xp67 30 HB2xp67 45 HB4xp67 70}
proc delay_cell_for {missing} {
  if {$missing > 30} {
    return HB4xp67
  } elseif {$missing > 15} {
    return HB2xp67
  }
  return HB1xp67
}
set hold_endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 2000 \
  -endpoint_path_count 1 -slack_max [expr {double($hold_margin_ps)}]] {
  get_full_name [get_property $path endpoint]
}]
set hold_pins {}
set unpaid {}
foreach name $hold_endpoints {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  if {[[[$db_pin getInst] getMaster] getName] eq $partition_master} {
    continue
  }
  if {[get_property $pin slack_max] > [dict get $delay_cost HB1xp67] + $setup_margin_ps} {
    lappend hold_pins $name
    set extracted_slack($name) [get_property $pin slack_min]
  } else {
    lappend unpaid $name
  }
}
puts "eco: [llength $hold_pins] hold endpoints take delay cells, [llength $unpaid] lack the setup slack"
foreach name $unpaid {
  puts "eco: no delay cell for $name"
}

set changed_nets {}
set violations 0
set count 0
if {[llength $hold_pins] > 0} {
  # Pins with their cells' masters and places, to find the nets that change
  proc cell_key {inst} {
    lassign [$inst getLocation] x y
    return "[[$inst getMaster] getName] [$inst getOrient] $x $y"
  }
  proc net_key {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [cell_key [$iterm getInst]]"
    }
    return [lsort $pins]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_key $net]
    }
  }

  # Cells in place are locked, so that legalization moves the new ones only
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # The resizer inserts only on estimated parasitics, and the new wires are
  # extracted at the end. Each cell goes beside its endpoint's pin.
  global_route -start_incremental
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  set delay_masters [lmap {cell cost} $delay_cost {lindex [get_lib_cells */${cell}_ASAP7_75t_L] 0}]
  unset_dont_use $delay_masters

  # Each cell is chosen by the extracted slack plus what the cells so far
  # have added on the estimate, since the estimate alone reads these short
  # nets several picoseconds away from the extraction
  foreach name $hold_pins {
    set estimated_start($name) [get_property [get_pins $name] slack_min]
  }
  for {set round 0} {$round < 5} {incr round} {
    set inserted 0
    foreach name $hold_pins {
      set pin [get_pins $name]
      set gained [expr {[get_property $pin slack_min] - $estimated_start($name)}]
      set missing [expr {$hold_margin_ps - $extracted_slack($name) - $gained}]
      set cell [delay_cell_for $missing]
      if {$missing <= 0 || [get_property $pin slack_max] < [dict get $delay_cost $cell] + $setup_margin_ps} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      lassign [$db_pin getAvgXY] found x y
      if {!$found} {
        lassign [[$db_pin getInst] getLocation] x y
      }
      insert_buffer -buffer_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_L] 0] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
      incr count
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set_dont_use $delay_masters
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  connect_supplies $design_power $design_ground

  # Nets whose pins changed lose their wires
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_key $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend changed_nets $name
    }
  }
  global_route -end_incremental -congestion_report_file [report_path eco_congestion.rpt]

  # The clock nets' non-default rule is off while the router works on a
  # routed database, as in the partition's ECO stage: the router writes
  # their pin ends with the default rule and reads them back with the rule,
  # and then reports spacing markers at clock pins that it never clears.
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
  proc net_by_reported_name {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {\\ {}} $name]]
    }
    return $net
  }
  proc release_net {net why} {
    if {$net eq "NULL" || [$net isSpecial]} {
      return
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::changed_nets [$net getName]
    puts "eco: [$net getName] rerouted for $why"
  }
  set drc_report [report_path eco_route_drc.rpt]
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
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
        }
        release_net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] $pin
      }
      continue
    }
    set violations [route_violations $drc_report]
    if {$violations == 0 || $attempt == 4} {
      break
    }
    set stream [open $drc_report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    foreach name $names {
      release_net [net_by_reported_name [string range $name 4 end]] "a router violation"
    }
  }
  set violations [route_violations $drc_report]
  foreach entry $rule_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  puts "eco: $count delay cells, [llength $changed_nets] nets rerouted, $violations router violations"
}

# CHECKS AND REPORTS
check_placement -verbose
check_macros
check_supplies $design_power $design_ground
write_db $::env(OUTPUT)
if {[llength $changed_nets] > 0} {
  annotate_extracted [file rootname $::env(OUTPUT)].spef {slow fast}
} else {
  file copy -force $input_spef [file rootname $::env(OUTPUT)].spef
}
report_state after

# Hold at every memory input pin, the worst pin of each memory at either corner
set stream [open [report_path eco_memory_hold.rpt] w]
puts $stream [format "%-60s %-14s %10s" memory pin "hold ps"]
foreach memory [get_cells -filter "ref_name == $staging_master || ref_name == $queue_master"] {
  set worst ""
  set worst_pin ""
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_property $pin lib_pin_name]
    }
  }
  if {$worst eq ""} {
    error "eco: no timed input pin on [get_full_name $memory]"
  }
  puts $stream [format "%-60s %-14s %10.1f" [get_full_name $memory] $worst_pin $worst]
}
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_path eco_electrical.rpt]
write_figures 10_eco - $violations
report_stage_summary [file rootname [file tail $::env(OUTPUT)]] \
  [list "eco: [dict get $swaps slew] slew, [dict get $swaps setup] setup and [dict get $swaps hold] hold threshold swaps" \
    "eco: $count delay cells at [llength $hold_pins] endpoints, [llength $changed_nets] nets rerouted" \
    "router violations $violations"]
if {$violations > 0} {
  error "eco: $violations router violations, see $drc_report"
}
