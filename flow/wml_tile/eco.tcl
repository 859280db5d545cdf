source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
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

# A1 RESERVE
# The reserve is a bound on the patch paths in this session only. Every
# figure printed is read without it, and the reserve beside it.
set patch_nets [get_nets $respin_patch_nets]
# The bound goes in as a plain value: the timer's check of an exception
# reads the calling command as a list, which an inline expression breaks.
proc reserve_bound {on} {
  if {$on} {
    set bound [expr {[get_property [get_clocks clk] period] - $::respin_reserve_ps}]
    set_max_delay $bound -through $::patch_nets
  } else {
    unset_path_exceptions -through $::patch_nets
  }
}
proc reserve_slack {} {
  set worst ""
  foreach path [find_timing_paths -through $::patch_nets -path_delay max -group_path_count 1 \
                  -endpoint_path_count 1] {
    set worst [sta::time_sta_ui [$path slack]]
  }
  return $worst
}
proc report_state {when} {
  reserve_bound 0
  puts [format "eco: %s, setup %.1f ps, hold %.1f ps, A1 reserve %.1f ps, %d slew or capacitance violations" \
    $when [sta::worst_slack -max] [sta::worst_slack -min] [reserve_slack] [electrical_violations]]
  reserve_bound 1
}
reserve_bound 1
report_state before

# DELAY CELLS ON THE PATCH PATHS
# Hold repair before routing works without the reserve bound, so it can put
# delay cells on the patch paths. Run tile-route-7 kept hold10664 (HB4xp67,
# 67.8 ps at SS) on candidate[2]'s path, which had 159.3 ps of the 190, while
# the hold paths through that cell kept 49.9 ps at FF. Such a cell is removed
# when, at each corner, the worst hold path through it keeps the margin
# without the cell's delay, plus 5 ps for its new wire.
proc reserve_delay_cells {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set names {}
  foreach path [find_timing_paths -through $::patch_nets -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max [expr {double($setup_margin)}]] {
    foreach name [path_cells $path] {
      if {[string match HB*xp67_* [[[$block findInst $name] getMaster] getName]]} {
        lappend names $name
      }
    }
  }
  set removable {}
  foreach name [lsort -unique $names] {
    set spare_ps ""
    foreach corner {slow fast} {
      set arrivals [dict create]
      foreach path [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner \
                      -group_path_count 1 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          dict set arrivals [get_full_name [get_property $point pin]] [$point arrival]
        }
        set cell_ps [sta::time_sta_ui [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]]
        set left [expr {[sta::time_sta_ui [$path slack]] - $cell_ps}]
        if {$spare_ps eq "" || $left < $spare_ps} {
          set spare_ps $left
        }
      }
    }
    if {$spare_ps ne "" && $spare_ps >= $hold_margin + 5} {
      lappend removable $name
      puts [format "eco: %s leaves the patch paths, hold %.1f ps without it" $name $spare_ps]
    } else {
      puts "eco: $name stays on the patch paths for hold"
    }
  }
  return $removable
}

# remove_buffers leaves these cells in place on a routed database (RSZ-0026,
# 0 removed), so each comes out by hand and its loads join its input net
proc remove_delay_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[$input isDoNotTouch] || [$output isDoNotTouch] || [llength [$output getBTerms]] > 0} {
    puts "eco: $name stays, a net of it is held or reaches a port"
    return 0
  }
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

set block [ord::get_db_block]
set drc_report [report_path eco_route_drc.rpt]
set written 0
set violations 0
set removed [reserve_delay_cells $setup_margin_ps $hold_margin_ps]
if {[llength $removed] > 0} {
  set nets_before [eco_net_keys]
  global_route -start_incremental
  set taken {}
  foreach name $removed {
    if {[remove_delay_cell $name]} {
      lappend taken $name
    }
  }
  set removed $taken
  set violations [eco_reroute $nets_before $drc_report]
  write_db $::env(OUTPUT)
  eco_extract $::env(OUTPUT) [file rootname $::env(OUTPUT)].spef
  reserve_bound 1
  set written 1
  report_state "after removing [llength $removed] delay cells"
}

# THRESHOLD SWAPS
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

dict set swaps setup [swap_short_paths max SL $setup_margin_ps]
dict set swaps hold [swap_short_paths min L $hold_margin_ps]
puts "eco: [dict get $swaps slew] slew, [dict get $swaps setup] setup and [dict get $swaps hold] hold threshold swaps"
report_state "after threshold swaps"

# DELAY CELLS
# A hold miss that the swaps leave is on cells that are L already, such as a
# scan input into its chain's first flop, or on a net that also feeds a
# setup-critical path, where repair's buffers would cost that path: run
# tile-route-7 left four outer-link flit bits 80 ps short at FF after its
# repairs, on nets that also feed the head's route decode. Such an endpoint
# takes delay cells right in front of its pin, and only the changed nets are
# routed again. A delay cell shortens the wire of the net that it splits,
# which can speed up the other loads of that net: one pass on run
# quad-route-7a's database left a staging memory's address pin at -6.4 ps,
# beside a sibling pin that took a cell. The stage therefore runs up to
# three passes, each on the extraction of the pass before.
set passes 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set hold_pins [eco_hold_pins $hold_margin_ps $setup_margin_ps {}]
  if {[llength $hold_pins] == 0} {
    break
  }
  set result [eco_hold_pass $hold_pins $hold_margin_ps $setup_margin_ps $drc_report]
  if {$result < 0} {
    read_extracted [expr {$written ? "[file rootname $::env(OUTPUT)].spef" : $input_spef}]
    break
  }
  incr passes
  set violations $result
  write_db $::env(OUTPUT)
  eco_extract $::env(OUTPUT) [file rootname $::env(OUTPUT)].spef
  reserve_bound 1
  set written 1
  report_state "after pass $pass"
}

# SETUP AFTER THE HOLD PASSES
# A pass's delay cells can take setup below its margin once they are routed
# and extracted: run tile-route-8 read +3.1 ps after its first pass, and
# sign-off -0.3 ps, on a done-report input through two delay cells. A
# threshold swap needs no new wires, so the setup swaps run once more on the
# last extraction, under the same hold floor.
if {$passes > 0} {
  set late_swaps [swap_short_paths max SL $setup_margin_ps]
  dict incr swaps setup $late_swaps
  report_state "after $late_swaps setup swaps on the last extraction"
}

# CHECKS AND REPORTS
check_placement -verbose
check_supplies $design_power $design_ground
check_patch_nets $respin_patch_nets $respin_patch_net_count
write_db $::env(OUTPUT)
if {!$written} {
  file copy -force $input_spef [file rootname $::env(OUTPUT)].spef
}
report_state after
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_path eco_electrical.rpt]
report_stage_summary [file rootname [file tail $::env(OUTPUT)]] \
  [list "eco: [dict get $swaps slew] slew, [dict get $swaps setup] setup and [dict get $swaps hold] hold threshold swaps" \
    "eco: [llength $removed] delay cells removed from the patch paths, $eco_count delay cells in $passes passes, [llength [lsort -unique $eco_changed_nets]] nets rerouted" \
    "router violations $violations"]
if {$violations > 0} {
  error "eco: $violations router violations, see $drc_report"
}
