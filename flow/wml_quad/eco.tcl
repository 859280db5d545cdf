source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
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
set block [ord::get_db_block]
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

dict set swaps setup [swap_short_paths max SL $setup_margin_ps]
dict set swaps hold [swap_short_paths min L $hold_margin_ps]
puts "eco: [dict get $swaps slew] slew, [dict get $swaps setup] setup and [dict get $swaps hold] hold threshold swaps"
report_state "after threshold swaps"

# SLEW
# A net still over the limit after the swaps, read on this extraction with
# 10 ps in hand, takes a buffer that drives its farther half of loads from a
# point halfway to them, or buffers for groups of its loads when it has many.
# Run quad-route-7 left two kinds of such nets at sign-off: a BUFx10 driving
# 64 gates of the done merge's tag decode (_10092_/C1, 0.333 ns at FF), and
# beat registers whose output runs 70 um to the chain behind them
# (_07678_/A, 0.328 ns at SS).
set slew_limit_ps 310
set slew_count 0
proc slew_nets {limit_ps} {
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]
  set nets {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
    set net [[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}
# A net of many loads is cut into groups of at most slew_group loads along
# the longer side of their box, each driven by a buffer at its centre. Run
# quad-route-7's 64-load net read 64 ps of slew at its BUFx10 and 320 ps at
# its loads, 106 ps of wire delay inside a 22 x 33 um box, so such groups
# shorten that path as well.
set slew_group 16
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc centre_of_pins {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
proc eco_slew_buffer {net iterms x y} {
  set cell [kit_cell [expr {[llength $iterms] > 8 ? "BUFx8" : "BUFx4"}]]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [lmap iterm $iterms {pin_of $iterm}] \
    -location [list $x $y] -buffer_name eco_slew_$::slew_count -net_name eco_slew_net_$::slew_count
  puts [format "eco: %s gives %d loads to eco_slew_%d (%s)" [$net getName] [llength $iterms] $::slew_count $cell]
  incr ::slew_count
}
proc eco_slew_groups {net loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points [lmap iterm $loads {concat [location_of $iterm] [list $iterm]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -integer -index [expr {$wide ? 0 : 1}] $points] {lindex $point 2}]
  set groups [expr {int(ceil([llength $sorted] / double($::slew_group)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $sorted] / $groups}]
    set last [expr {($group + 1) * [llength $sorted] / $groups - 1}]
    set members [lrange $sorted $first $last]
    lassign [centre_of_pins $members] x y
    eco_slew_buffer $net $members [expr {$x / $dbu}] [expr {$y / $dbu}]
  }
}
proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
proc slew_pass {nets setup_margin drc_report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Every buffer is planned on the extraction, which the estimate below
  # replaces, and a pass with nothing to insert leaves it in place
  set plans {}
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [llength [$net getBTerms]] > 0
        || [llength $loads] == 0} {
      puts "eco: [$net getName] keeps its slew, no buffer fits its driver"
      continue
    }
    lassign [location_of $driver] x0 y0
    if {[llength $loads] >= 2 * $::slew_group} {
      lappend plans [list groups $net $loads]
      continue
    }
    set ranked [lsort -real -index 0 [lmap iterm $loads {
      lassign [location_of $iterm] x y
      list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm
    }]]
    set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
    set far_pins [lmap iterm $far {pin_of $iterm}]
    set worst [tcl::mathfunc::min {*}[lmap pin $far_pins {get_property $pin slack_max}]]
    if {$worst < 25 + $setup_margin} {
      puts [format "eco: %s keeps its slew, its far loads have %.1f ps of setup slack" [$net getName] $worst]
      continue
    }
    lassign [centre_of_pins $far] x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    lappend plans [list buffer $net $far $x $y]
  }
  if {[llength $plans] == 0} {
    return -1
  }

  set nets_before [eco_net_keys]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The threshold swaps left the resizer's parasitics stale, and
  # insert_buffer stops on them with EST-0104 (run quad-route-8)
  global_route -start_incremental
  estimate_parasitics -placement
  foreach plan $plans {
    if {[lindex $plan 0] eq "groups"} {
      eco_slew_groups {*}[lrange $plan 1 end]
    } else {
      eco_slew_buffer {*}[lrange $plan 1 end]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  connect_supplies $::design_power $::design_ground
  return [eco_reroute $nets_before $drc_report]
}

set passes 0
set violations 0
set drc_report [report_path eco_route_drc.rpt]
for {set pass 1} {$pass <= 2} {incr pass} {
  set nets [slew_nets $slew_limit_ps]
  puts "eco: [llength $nets] nets over $slew_limit_ps ps of slew"
  if {[llength $nets] == 0} {
    break
  }
  set result [slew_pass $nets $setup_margin_ps $drc_report]
  if {$result < 0} {
    break
  }
  incr passes
  set violations $result
  write_db $::env(OUTPUT)
  eco_extract $::env(OUTPUT) [file rootname $::env(OUTPUT)].spef
  report_state "after slew pass $pass"
}
set slew_passes $passes
set_max_transition 320 [current_design]

# DELAY CELLS
# The memories want 50 ps of hold at every input pin, and their paths start
# at registers beside them. The partitions' pins are left alone, since their
# hold is met inside the partitions. Only the changed nets are routed again.
# A delay cell shortens the wire of the net that it splits, which can speed
# up the other loads of that net: one pass on run quad-route-7a's database
# left a staging memory's address pin at -6.4 ps, beside a sibling pin that
# took a cell. The stage therefore runs up to three passes, each on the
# extraction of the pass before.
for {set pass 1} {$pass <= 3} {incr pass} {
  set hold_pins [eco_hold_pins $hold_margin_ps $setup_margin_ps [list $partition_master]]
  if {[llength $hold_pins] == 0} {
    break
  }
  set result [eco_hold_pass $hold_pins $hold_margin_ps $setup_margin_ps $drc_report]
  if {$result < 0} {
    read_extracted [expr {$passes > 0 ? "[file rootname $::env(OUTPUT)].spef" : $input_spef}]
    break
  }
  incr passes
  set violations $result
  write_db $::env(OUTPUT)
  eco_extract $::env(OUTPUT) [file rootname $::env(OUTPUT)].spef
  report_state "after pass $pass"
}

# SETUP AFTER THE PASSES
# A pass's routed cells can take setup below its margin: on a copy of run
# quad-route-8's routed database the stage ended at +4.6 ps after one hold
# pass. A threshold swap needs no new wires, so the setup swaps run once
# more on the last extraction, under the same hold floor.
if {$passes > 0} {
  set late_swaps [swap_short_paths max SL $setup_margin_ps]
  dict incr swaps setup $late_swaps
  report_state "after $late_swaps setup swaps on the last extraction"
}

# CHECKS AND REPORTS
check_placement -verbose
check_macros
check_supplies $design_power $design_ground
write_db $::env(OUTPUT)
if {$passes == 0} {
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
    "eco: $slew_count slew buffers in $slew_passes passes, $eco_count delay cells in [expr {$passes - $slew_passes}] passes, [llength [lsort -unique $eco_changed_nets]] nets rerouted" \
    "router violations $violations"]
if {$violations > 0} {
  error "eco: $violations router violations, see $drc_report"
}
