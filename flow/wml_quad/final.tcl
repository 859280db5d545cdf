source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/wml_quad/setup.tcl

read_kit_lefs $design_macro_lefs
set ::clock_tree_built 1
open_corners $::env(INPUT)

# FILL
# Plain fillers of every flavour in use, since each row segment takes the
# implant of its neighbours. Decap cells placed after routing can break
# spacing to the wires.
set fillers {}
foreach flavour $kit_flavours {
  lappend fillers [kit_cell FILLER $flavour] [kit_cell FILLERxp5 $flavour]
}
filler_placement $fillers
connect_supplies $design_power $design_ground
check_placement -verbose

# SPARE OUTPUT ACCESS
source flow/common/spare_access.tcl

# CHECKS
check_macros
check_supplies $design_power $design_ground

# HAND-OFF FILES
set stem [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $stem.def
write_verilog $stem.v

# FINAL TIMING
annotate_extracted $stem.spef {slow fast}
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_path final_setup.rpt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_path final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_path final_electrical.rpt]
write_figures 11_final - [route_violations [report_path route_drc.rpt]]
report_stage_summary [file tail $stem]
