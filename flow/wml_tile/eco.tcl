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
foreach corner {slow fast} {
  read_spef -corner $corner $input_spef
}
read_constraints $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $input_spef
}

# Sign-off reads slew and capacitance at every corner, and slack against
# zero. The margins below cover the difference between this extraction and
# sign-off's own.
set setup_margin_ps 5
set hold_margin_ps 5
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set electrical_before [electrical_violations]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
  $setup_before $hold_before $electrical_before]

if {$setup_before >= $setup_margin_ps && $hold_before >= $hold_margin_ps && $electrical_before == 0} {
  puts "eco: nothing to repair"
  write_db $::env(OUTPUT)
  file copy -force $input_spef [file rootname $::env(OUTPUT)].spef
  report_stage_summary [file rootname [file tail $::env(OUTPUT)]] [list "eco: nothing to repair"]
  exit
}

# SNAPSHOT
# Each net's pins and each cell's master and place, so that the nets whose
# pins change or move can be found after repair
set block [ord::get_db_block]
proc cell_key {inst} {
  set location [$inst getLocation]
  return "[[$inst getMaster] getName] [$inst getOrient] [lindex $location 0] [lindex $location 1]"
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
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Every cell in place stays where it is, so that only new and resized
# cells move in legalization. Repair resizes locked cells too, so those
# are freed again before legalization, or they would overlap their
# neighbours.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_setup_with_reserve -setup_margin $setup_margin_ps -repair_tns 100 -skip_pin_swap
repair_hold [expr {$hold_margin_ps + 5}]

# Hold repair leaves a few endpoints short (RSZ-0064), the scan inputs of
# the input buffers among them. Each gets one delay cell in front of its
# pin where its setup slack can pay for it.
set short_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                -slack_max [expr {$hold_margin_ps * 1.0}]] {
  lappend short_pins [get_property $path endpoint]
}
set delay_pins {}
foreach pin $short_pins {
  if {[sta::sta_to_db_pin $pin] ne "NULL" && [get_property $pin slack_max] >= 60.0} {
    lappend delay_pins $pin
  }
}
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set dbu [$block getDbUnitsPerMicron]
set delay_count 0
unset_dont_use $delay_cell
foreach pin $delay_pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count
  incr delay_count
}
set_dont_use $delay_cell
puts "eco: $delay_count delay cells in front of hold endpoints"
set resized 0
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "eco: $resized cells resized in place"
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
connect_supplies $design_power $design_ground

# REROUTE
# The wires of every net whose pins changed or moved are removed, and the
# incremental global route and the detailed router rebuild them alone.
set touched 0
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
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -congestion_report_file [report_path eco_congestion.rpt]
set drc_report [report_path eco_route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "eco: $violations router violations"

# CHECKS AND REPORTS
check_supplies $design_power $design_ground
check_patch_nets $respin_patch_nets $respin_patch_net_count
write_db $::env(OUTPUT)
annotate_extracted [file rootname $::env(OUTPUT)].spef {slow fast}
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] [electrical_violations]]
report_stage_summary [file rootname [file tail $::env(OUTPUT)]] \
  [list "eco: $touched nets rerouted" "router violations $violations"]
if {$violations > 0} {
  error "eco: $violations router violations, see $drc_report"
}
