source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/wml_tile/setup.tcl

set ::clock_tree_built 1
open_stage $::env(INPUT) {slow fast}

# EXTRACTED PARASITICS
# The routed stage wrote its extraction beside its database. The
# constraints are read again on it, since the port budgets follow the mean
# clock arrival.
set input_spef [file rootname $::env(INPUT)].spef
proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_extracted $input_spef
read_constraints $::env(SDC)
read_extracted $input_spef

# Sign-off reads slew and capacitance at every corner, and slack against
# zero. The margins cover the difference between this extraction and
# sign-off's own, and hold keeps the 4 to 6 ps by which flat timing reads
# paths inside the partition worse than the partition alone.
set setup_margin_ps 5
set hold_margin_ps 6
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc report_state {when} {
  puts [format "eco: %s, setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" $when \
    [sta::worst_slack -max] [sta::worst_slack -min] [electrical_violations]]
}
report_state before

# THRESHOLD SWAPS
# The kit's L and SL cells share footprint and pins, so a swap keeps every
# wire.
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

# Slew: drivers of the nets over the limit become SL
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slew_report [sta::redirect_string_end]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [swap_flavour [$iterm getInst] SL]} {
      dict incr swaps slew
    }
  }
}

# The resizer's repair needs estimated parasitics, so the swaps below are
# chosen on the extracted ones by walking the short paths. Each path's
# cells are taken from the path's end back, and a swap stays only while the
# other kind of check keeps its margin or its slack before the swap.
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
        if {![swap_flavour $inst $flavour]} {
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

# The A1 reserve holds here as in repair, as a bound in this session only.
# Run tile-route-5e left one input's candidate paths at 155 ps of the 190.
set patch_nets [get_nets $respin_patch_nets]
set_max_delay [expr {[get_property [get_clocks clk] period] - $respin_reserve_ps}] -through $patch_nets
dict set swaps setup [swap_short_paths max SL $setup_margin_ps]
unset_path_exceptions -through $patch_nets
dict set swaps hold [swap_short_paths min L $hold_margin_ps]
puts "eco: [dict get $swaps slew] slew, [dict get $swaps setup] setup and [dict get $swaps hold] hold threshold swaps"
report_state "after threshold swaps"

# DELAY CELLS
# A hold miss that the swaps leave is on cells that are L already, such as
# a scan input into its chain's first flop, or on a net that also feeds a
# setup-critical path, where repair's buffers would cost that path: run
# tile-route-7 left four outer-link flit bits 70 ps short at FF after its
# repairs, on nets that also feed the head's route decode. Such an endpoint
# takes delay cells right in front of its pin, in rounds, each cell picked
# by what is still missing, while its own setup slack pays for them. Those
# cells need new wires, so only then is the database rerouted. At SS an
# HB1xp67 adds up to about 26 ps, an HB2xp67 about 40 and an HB4xp67 about
# 60. The endpoints are named first, since asking a pin for its setup slack
# retimes the design and leaves the path objects stale.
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
foreach name $hold_endpoints {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_property $pin slack_max] > [dict get $delay_cost HB1xp67] + $setup_margin_ps} {
    lappend hold_pins $name
    set extracted_slack($name) [get_property $pin slack_min]
  }
}
puts "eco: [llength $hold_pins] hold endpoints take delay cells"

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
  # The resizer inserts only on estimated parasitics (EST-0104 after the
  # swaps on extracted ones), and the new wires are extracted at the end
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
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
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

  # The router writes the pin ends of the clock tree's double-spaced nets
  # with the default rule, and reads them back with the rule. Rerun on a
  # routed database, it then reports about 680 M1 and M2 spacing markers at
  # clock pins that it never clears. The rule is therefore off on every net
  # that keeps its wires while routing, and back on afterwards.
  set rule_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend rule_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  set drc_report [report_path eco_route_drc.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  foreach entry $rule_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  puts "eco: $count delay cells, [llength $changed_nets] nets rerouted, $violations router violations"
}

# CHECKS AND REPORTS
check_placement -verbose
check_supplies $design_power $design_ground
check_patch_nets $respin_patch_nets $respin_patch_net_count
write_db $::env(OUTPUT)
if {[llength $changed_nets] > 0} {
  annotate_extracted [file rootname $::env(OUTPUT)].spef {slow fast}
} else {
  file copy -force $input_spef [file rootname $::env(OUTPUT)].spef
}
report_state after
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_path eco_electrical.rpt]
report_stage_summary [file rootname [file tail $::env(OUTPUT)]] \
  [list "eco: [dict get $swaps slew] slew, [dict get $swaps setup] setup and [dict get $swaps hold] hold threshold swaps" \
    "eco: $count delay cells at [llength $hold_pins] endpoints, [llength $changed_nets] nets rerouted" \
    "router violations $violations"]
if {$violations > 0} {
  error "eco: $violations router violations, see $drc_report"
}
