# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set typical_only {fakeregfile_128x64 fakeram7_64x28}
source [file join $constraints common.sdc]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# MESH LINKS AND PE READ PORTS
port_budget $core 330 330 link_*
port_budget $core 380 380 pe_*

# AXI4 READ
port_budget $core 470 470 axi_*

# APB
port_budget $apb 5000 5000 {apb_* irq}

# SCAN CHAINS
# The outside takes half the period of each chain's clock in every mode. Chain 35
# is the top's pclk chain, and every other chain runs on clk.
set core_chains {}
for {set bit 0} {$bit < 35} {incr bit} {
  lappend core_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set core_scan [expr {$clk_period / 2.0}]
set apb_scan [expr {$pclk_period / 2.0}]
port_budget $core $core_scan $core_scan $core_chains
port_budget $apb $apb_scan $apb_scan {scan_in[35] scan_out[35]}

# LAUNCH ON ANOTHER TREE
# The AXI4 slave and the chip's scan source launch on clock trees of their
# own, and the top's registers behind these inputs sit later than the mean
# arrival of all the quad's registers at FF. Hold at the AXI4 and core scan
# inputs therefore counts from an outside delay of -30 ps.
set_input_delay {*}$core -min -30 [get_ports -filter "direction == input" [concat axi_* $core_chains]]

# POSITION STRAPS
# quad_x and quad_y are tied at the chiplet and never change while the clocks run.
# A bound of one core period keeps their routes short, and hold does not apply.
set_max_delay 943 -ignore_clock_latency -from [get_ports {quad_x* quad_y*}]
set_false_path -hold -from [get_ports {quad_x* quad_y*}]

# RESETS
# rst_n and presetn assert asynchronously and reach only the reset synchronizers
# while test_mode is low. A bound of one core period keeps them short, and removal
# is left to the synchronizers.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# clk and pclk meet only at the handshake synchronizers and the data that they
# qualify. One core period on every path lets held data settle before a
# synchronized request can take it, and hold does not apply between the clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
