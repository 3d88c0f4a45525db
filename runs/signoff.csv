name,figure,value
zc_slice,bench_cycles,5193
zc_slice,bench_full_end_ns,1912
zc_slice,bench_full_max_hit_latency_cycles,14
zc_slice,bench_full_quads_per_kclk,8000
zc_slice,bench_full_start_ns,846
zc_slice,bench_hazard_max_hit_latency_cycles,14
zc_slice,bench_hit_end_ns,1734
zc_slice,bench_hit_quads_per_kclk,8000
zc_slice,bench_hit_start_ns,846
zc_slice,bench_idle_end_ns,2286
zc_slice,bench_idle_sram_accesses,0
zc_slice,bench_idle_start_ns,486
zc_slice,bench_max_hit_latency_cycles,14
zc_slice,bench_peak_end_ns,3524
zc_slice,bench_peak_quads_per_kclk,7100
zc_slice,bench_peak_req_beats_per_clk_x1000,1772
zc_slice,bench_peak_rsp_beats_per_clk_x1000,1782
zc_slice,bench_peak_start_ns,1748
zc_slice,bench_quarter_end_ns,1912
zc_slice,bench_quarter_max_hit_latency_cycles,14
zc_slice,bench_quarter_quads_per_kclk,2000
zc_slice,bench_quarter_start_ns,846
zc_slice,bench_tile_ordered_end_ns,2102
zc_slice,bench_tile_ordered_quads_per_kclk,1000
zc_slice,bench_tile_ordered_start_ns,1569
zc_slice,bench_uneven_end_ns,1290
zc_slice,bench_uneven_quads_per_kclk,2668
zc_slice,bench_uneven_start_ns,757
zc_slice,cell_area_um2,6212.84
zc_slice,core_area_um2,14038.3
zc_slice,die_area_um2,17616.4
zc_slice,excepted_endpoints,244
zc_slice,exceptions,8
zc_slice,hold_slack_ns,0.008826
zc_slice,max_delays_ns,0.888
zc_slice,period_ns,0.888
zc_slice,power_mw,59.4709
zc_slice,setup_slack_ns,0.026132
zc_slice,synth_cells,26051
zc_slice,timed_endpoints,41339
zc_slice,wire_length_um,304102
zc_top,bench_cycles,5193
zc_top,bench_full_end_ns,1912
zc_top,bench_full_max_hit_latency_cycles,14
zc_top,bench_full_quads_per_kclk,8000
zc_top,bench_full_start_ns,846
zc_top,bench_hazard_max_hit_latency_cycles,14
zc_top,bench_hit_end_ns,1734
zc_top,bench_hit_quads_per_kclk,8000
zc_top,bench_hit_start_ns,846
zc_top,bench_idle_end_ns,2286
zc_top,bench_idle_sram_accesses,0
zc_top,bench_idle_start_ns,486
zc_top,bench_max_hit_latency_cycles,14
zc_top,bench_peak_end_ns,3524
zc_top,bench_peak_quads_per_kclk,7100
zc_top,bench_peak_req_beats_per_clk_x1000,1772
zc_top,bench_peak_rsp_beats_per_clk_x1000,1782
zc_top,bench_peak_start_ns,1748
zc_top,bench_quarter_end_ns,1912
zc_top,bench_quarter_max_hit_latency_cycles,14
zc_top,bench_quarter_quads_per_kclk,2000
zc_top,bench_quarter_start_ns,846
zc_top,bench_tile_ordered_end_ns,2102
zc_top,bench_tile_ordered_quads_per_kclk,1000
zc_top,bench_tile_ordered_start_ns,1569
zc_top,bench_uneven_end_ns,1290
zc_top,bench_uneven_quads_per_kclk,2668
zc_top,bench_uneven_start_ns,757
zc_top,cell_area_um2,12653.1
zc_top,core_area_um2,190133
zc_top,die_area_um2,190281
zc_top,excepted_endpoints,424
zc_top,exceptions,15
zc_top,hold_slack_ns,0.000823
zc_top,max_delays_ns,0.888
zc_top,period_ns,0.888
zc_top,power_mw,529.126
zc_top,setup_slack_ns,-0.009912
zc_top,synth_cells,42224
zc_top,timed_endpoints,73189
zc_top,wire_length_um,2.59092e+06
