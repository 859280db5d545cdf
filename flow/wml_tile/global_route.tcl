source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/wml_tile/setup.tcl

set ::clock_tree_built 1
open_stage $::env(INPUT) {slow fast}

# Returns the total overflow from the router's final congestion table
proc route_and_count_overflow {args} {
  utl::teeStringBegin
  global_route -verbose {*}$args
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "global route: no congestion table in the router's report"
  }
  return $overflow
}

# ROUTING
# The router weighs each layer's resistance on the critical nets, since the
# long wires from the outer north-south pins down to the router band set
# the slack of the input buffers' clock gates.
set_global_routing_layer_adjustment $design_signal_layers 0.25
pin_access
set overflow [route_and_count_overflow -resistance_aware \
  -congestion_report_file [report_path congestion.rpt]]
puts "global route: overflow $overflow"
if {$overflow > 0} {
  save_stage $::env(OUTPUT) [list "overflow $overflow"]
  error "global route: $overflow of overflow, see [report_path congestion.rpt]"
}

# REPAIR ON ROUTE ESTIMATES
# The port budgets follow the mean clock arrival, so the constraints are
# read again on the routed estimates
estimate_parasitics -global_routing
read_constraints $::env(SDC)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Margins cover what detailed routing adds: the first routed run ended with
# scan-enable pins at 342 ps of slew against the 320 ps limit and scan
# shift paths 5 ps short of hold at the fast corner. With a slew margin of
# 15 ps, a net of 110 loads still came out of detailed routing at 328 ps.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 15
repair_setup_with_reserve -setup_margin 20 -repair_tns 100 -skip_pin_swap
repair_hold 25
detailed_placement
check_placement -verbose
connect_supplies $design_power $design_ground
set overflow [route_and_count_overflow -end_incremental -resistance_aware \
  -congestion_report_file [report_path congestion_repaired.rpt]]
estimate_parasitics -global_routing

# CHECKS
check_supplies $design_power $design_ground
check_patch_nets $respin_patch_nets $respin_patch_net_count

save_stage $::env(OUTPUT) [list "overflow $overflow"]
if {$overflow > 0} {
  error "global route: $overflow of overflow after repair"
}
