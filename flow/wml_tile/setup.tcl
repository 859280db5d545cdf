set design_top wml_tile
set design_power VDD
set design_ground VSS
set design_signal_layers M2-M6
set design_clock_layers M4-M6

# MACROS
set design_macros {fakeram_256x128}
set design_macro_libs [lmap name $design_macros {kit_macro_liberty $name}]
set design_macro_lefs [lmap name $design_macros {kit_macro_lef $name}]

# Only a typical view exists, so every SRAM figure is an estimate
set sram_master fakeram_256x128

# SCAN
set scan_chain_count 8
set scan_enable_port scan_en

# RESPIN PATCH POINT
# The mesh router's candidate heads, the arbiter's request inputs
set respin_patch_nets {u_router.u_allocator.candidate* u_router.u_allocator.reserve_clear*}
set respin_patch_net_count 10

# A1 RESERVE
# Revision A1 adds three or four levels of x1 spare cells to every path
# through the patch nets. Estimated at 166 to 184 ps on placed databases,
# the patch cost 230 ps routed and extracted (run tile-a1-2), so A0 keeps
# 240 ps of setup slack there for it. Repair therefore works to a bound
# shorter by that much on those paths alone. The bound lives only in the
# repair session and never reaches the constraints that sign-off reads.
set respin_reserve_ps 240

proc repair_setup_with_reserve {args} {
  set nets [get_nets $::respin_patch_nets]
  set period [get_property [get_clocks clk] period]
  set_max_delay [expr {$period - $::respin_reserve_ps}] -through $nets
  repair_timing -setup {*}$args
  unset_path_exceptions -through $nets
}

# HOLD REPAIR
# The kit's delay cells are barred with the other weak cells. Hold repair
# alone takes them, since each gives several times the delay of a BUFx2 on
# little more area, and the SRAM inputs and the port registers need many.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -repair_tns 100 -max_buffer_percent 40
  set_dont_use $delay_cells
}
