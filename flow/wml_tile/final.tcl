source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/wml_tile/setup.tcl

set ::clock_tree_built 1
open_stage $::env(INPUT) {slow fast}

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
check_patch_nets $respin_patch_nets $respin_patch_net_count

# HAND-OFF FILES
set stem [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $stem.def
write_verilog $stem.v

# FINAL TIMING
annotate_extracted $stem.spef {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_path final_electrical.rpt]
report_stage_summary [file tail $stem]
