# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

set typical_only {fakeram_256x128}
source [file join $constraints common.sdc]

# Each inner north-south output drives the spine crossing, about 60 um of wire
# with no repeater
set_load 11 [get_ports -filter "direction == output" link_inner_ns_*]

set core [at_mean_arrival clk]

# OUTER LINKS AND PE READ PORT
port_budget $core 390 390 link_outer_*
port_budget $core 440 440 pe_*

# A neighbor quad's launching register has a clock tree of its own, so no
# common path cancels the 5% derates on the quad's clock latency, about 440 ps
# at SS at these registers: 44 ps. The registers behind the outer links also
# spread about 20 ps around the quad's mean arrival. The outer link inputs
# therefore hold against data 65 ps ahead of the budget's zero.
set_input_delay {*}$core -min -65 [get_ports -filter "direction == input" link_outer_*]

# INNER LINKS
port_budget $core 220 720 link_inner_ew_*
port_budget $core 230 720 link_inner_ns_*

# INJECTION, DONE OUTPUT AND RESET
port_budget $core 220 720 {inject_* done_out_*}
port_budget $core 500 500 rst_n

# SCAN CHAINS
# The quad's half period plus 250 ps for the top's route from the spine's west end
set scan [expr {$clk_period / 2.0 + 250}]
port_budget $core $scan $scan {scan_in* scan_out*}

# COORDINATES
# tile_x and tile_y come from the quad's straps and constants and never change
# while clk runs. A bound of one core period keeps their routes short, and hold
# does not apply.
set_max_delay 943 -ignore_clock_latency -from [get_ports {tile_x* tile_y*}]
set_false_path -hold -from [get_ports {tile_x* tile_y*}]
