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
proc report_state {when} {
  puts [format "eco: %s, setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" $when \
    [sta::worst_slack -max] [sta::worst_slack -min] [electrical_violations]]
}
report_state before

# THRESHOLD SWAPS
set block [ord::get_db_block]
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
set violations 0
set drc_report [report_path eco_route_drc.rpt]
for {set pass 1} {$pass <= 3} {incr pass} {
  set hold_pins [eco_hold_pins $hold_margin_ps $setup_margin_ps {}]
  if {[llength $hold_pins] == 0} {
    break
  }
  incr passes
  set violations [eco_hold_pass $hold_pins $hold_margin_ps $setup_margin_ps $drc_report]
  write_db $::env(OUTPUT)
  eco_extract $::env(OUTPUT) [file rootname $::env(OUTPUT)].spef
  report_state "after pass $pass"
}

# CHECKS AND REPORTS
check_placement -verbose
check_supplies $design_power $design_ground
check_patch_nets $respin_patch_nets $respin_patch_net_count
if {$passes == 0} {
  write_db $::env(OUTPUT)
  file copy -force $input_spef [file rootname $::env(OUTPUT)].spef
}
report_state after
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_path eco_electrical.rpt]
report_stage_summary [file rootname [file tail $::env(OUTPUT)]] \
  [list "eco: [dict get $swaps slew] slew, [dict get $swaps setup] setup and [dict get $swaps hold] hold threshold swaps" \
    "eco: $eco_count delay cells in $passes passes, [llength [lsort -unique $eco_changed_nets]] nets rerouted" \
    "router violations $violations"]
if {$violations > 0} {
  error "eco: $violations router violations, see $drc_report"
}
