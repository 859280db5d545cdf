source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/wml_tile/setup.tcl

open_stage $::env(INPUT) {slow fast}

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
check_patch_nets $respin_patch_nets $respin_patch_net_count
set reach [spare_reach spare]
puts [format "spares: every logic cell within %.1f um of a group" $reach]
if {$reach > 25} {
  error "spares: a logic cell lies [format %.1f $reach] um from the nearest group"
}

# REPORTS
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > [report_path placed_setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_path placed_electrical.rpt]

save_stage $::env(OUTPUT)
