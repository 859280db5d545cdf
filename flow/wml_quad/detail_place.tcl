source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/wml_quad/setup.tcl

read_kit_lefs $design_macro_lefs
open_stage $::env(INPUT) slow

# REPAIR
# The scan chains are stitched after the main repair, so their wires get
# their own pass here.
estimate_parasitics -placement
repair_design
connect_supplies $design_power $design_ground

# LEGALIZATION
detailed_placement
optimize_mirroring
puts "spares: [alternate_spare_ties] inputs moved to the other tie net of their group"
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_constrained
check_macros
check_supplies $design_power $design_ground
set reach [spare_reach spare]
puts [format "spares: every logic cell within %.1f um of a group" $reach]
if {$reach > 25.0} {
  error "spares: a logic cell lies [format %.1f $reach] um from the nearest group, over 25 um"
}

# SPINE
# Cells and memories against the spine's area less the keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_low ""
set spine_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == 0} {
    set spine_low [$box yMax]
  } else {
    set spine_high [$box yMin]
  }
}
set die [$block getDieArea]
set spine_area [expr {double([$die dx]) * ($spine_high - $spine_low)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set spine_area [expr {$spine_area - double([$box getDX]) * [$box getDY]}]
}
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lines [list \
  [format "spine %.3f x %.3f um, %.0f um2 less the keep-out" [expr {double([$die dx]) / $dbu}] \
    [expr {double($spine_high - $spine_low) / $dbu}] [expr {$spine_area / $dbu / $dbu}]] \
  [format "standard cells %.0f um2, memories %.0f um2" \
    [expr {$cell_area / $dbu / $dbu}] [expr {$memory_area / $dbu / $dbu}]] \
  [format "spine utilization %.1f%% with memories, %.1f%% of the area they leave" \
    [expr {100 * ($cell_area + $memory_area) / $spine_area}] \
    [expr {100 * $cell_area / ($spine_area - $memory_area)}]]]
set stream [open [report_path spine.rpt] w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

# REPORTS
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_path placed_setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_path placed_electrical.rpt]
write_def $::env(DEF)

save_stage $::env(OUTPUT)
