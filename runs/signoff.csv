name,figure,value
wml_quad,bench_last_beat_to_bank_ready_cycles,12
wml_quad,bench_multicast_wait_cycles,26
wml_quad,bench_tile_flits_per_cycle,0.9945
wml_quad,cell_area_um2,1550.19
wml_quad,core_area_um2,82108.7
wml_quad,die_area_um2,82108.7
wml_quad,excepted_endpoints,2550
wml_quad,exceptions,14
wml_quad,hold_slack_ns,0.008446
wml_quad,max_delays_ns,0.943
wml_quad,period_ns,0.943
wml_quad,power_mw,232.997
wml_quad,setup_slack_ns,0.007185
wml_quad,synth_cells,7161
wml_quad,timed_endpoints,23827
wml_quad,wire_length_um,267336
wml_quad_a1,bench_a1_flag_apb_reset_pclk_edges,4
wml_quad_a1,bench_a1_flag_clear_to_read_pclk_edges,2
wml_quad_a1,bench_a1_flag_kept_clk_edges,2
wml_quad_a1,bench_a1_flag_set_pclk_edges,2
wml_quad_a1,bench_last_beat_to_bank_ready_cycles,12
wml_quad_a1,bench_multicast_wait_cycles,1115
wml_quad_a1,bench_tile_flits_per_cycle,0.9945
wml_quad_a1,cell_area_um2,1550.19
wml_quad_a1,core_area_um2,82108.7
wml_quad_a1,die_area_um2,82108.7
wml_quad_a1,excepted_endpoints,2558
wml_quad_a1,exceptions,14
wml_quad_a1,hold_slack_ns,0.007565
wml_quad_a1,max_delays_ns,0.943
wml_quad_a1,period_ns,0.943
wml_quad_a1,power_mw,233.003
wml_quad_a1,setup_slack_ns,0.00671
wml_quad_a1,synth_cells,7167
wml_quad_a1,timed_endpoints,23835
wml_quad_a1,wire_length_um,268037
wml_tile,bench_last_beat_to_bank_ready_cycles,12
wml_tile,bench_multicast_wait_cycles,26
wml_tile,bench_tile_flits_per_cycle,0.9945
wml_tile,cell_area_um2,4035.82
wml_tile,core_area_um2,15871.4
wml_tile,die_area_um2,16421.9
wml_tile,excepted_endpoints,2400
wml_tile,exceptions,6
wml_tile,hold_slack_ns,0.003296
wml_tile,max_delays_ns,0.943
wml_tile,period_ns,0.943
wml_tile,power_mw,38.5227
wml_tile,setup_slack_ns,0.005551
wml_tile,synth_cells,16417
wml_tile,timed_endpoints,22394
wml_tile,wire_length_um,355376
wml_tile_a1,bench_a1_flag_apb_reset_pclk_edges,4
wml_tile_a1,bench_a1_flag_clear_to_read_pclk_edges,2
wml_tile_a1,bench_a1_flag_kept_clk_edges,2
wml_tile_a1,bench_a1_flag_set_pclk_edges,2
wml_tile_a1,bench_last_beat_to_bank_ready_cycles,12
wml_tile_a1,bench_multicast_wait_cycles,1115
wml_tile_a1,bench_tile_flits_per_cycle,0.9945
wml_tile_a1,cell_area_um2,4035.82
wml_tile_a1,core_area_um2,15871.4
wml_tile_a1,die_area_um2,16421.9
wml_tile_a1,excepted_endpoints,2400
wml_tile_a1,exceptions,6
wml_tile_a1,hold_slack_ns,0.003193
wml_tile_a1,max_delays_ns,0.943
wml_tile_a1,period_ns,0.943
wml_tile_a1,power_mw,38.5246
wml_tile_a1,setup_slack_ns,0.004227
wml_tile_a1,synth_cells,16459
wml_tile_a1,timed_endpoints,22394
wml_tile_a1,wire_length_um,355968
