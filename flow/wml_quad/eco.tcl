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

# DELAY CELLS
# The memories want 50 ps of hold at every input pin, and their paths start
# at registers beside them. The partitions' pins are left alone, since their
# hold is met inside the partitions. Only the changed nets are routed again.
# A delay cell shortens the wire of the net that it splits, which can speed
# up the other loads of that net: one pass on run quad-route-7a's database
# left a staging memory's address pin at -6.4 ps, beside a sibling pin that
# took a cell. The stage therefore runs up to three passes, each on the
# extraction of the pass before.
set passes 0
set violations 0
set drc_report [report_path eco_route_drc.rpt]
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

# CHECKS AND REPORTS
check_placement -verbose
check_macros
check_supplies $design_power $design_ground
if {$passes == 0} {
  write_db $::env(OUTPUT)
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
    "eco: $eco_count delay cells in $passes passes, [llength [lsort -unique $eco_changed_nets]] nets rerouted" \
    "router violations $violations"]
if {$violations > 0} {
  error "eco: $violations router violations, see $drc_report"
}
