name,figure,value
athwart_bf,bench_beam_pixels_per_kcycle,1000
athwart_bf,bench_compress_cycles,65578
athwart_bf,bench_compress_lanes,1
athwart_bf,bench_cycles,151528
athwart_bf,bench_mbist_cycles,5590
athwart_bf,cell_area_um2,838226
athwart_bf,compress_lane_cycles,65578
athwart_bf,core_area_um2,1.13108e+07
athwart_bf,die_area_um2,1.15845e+07
athwart_bf,excepted_endpoints,7272
athwart_bf,exceptions,27
athwart_bf,hold_slack_ns,0.062246
athwart_bf,max_delays_ns,62.55
athwart_bf,multicycles,7
athwart_bf,period_ns,8.51
athwart_bf,power_mw,147.974
athwart_bf,setup_slack_ns,0
athwart_bf,synth_cells,34399
athwart_bf,timed_endpoints,71138
athwart_bf,wire_length_um,4.00576e+06
bf_part,bench_beam_pixels_per_kcycle,1000
bf_part,bench_compress_cycles,65578
bf_part,bench_compress_lanes,1
bf_part,bench_cycles,151528
bf_part,bench_mbist_cycles,5590
bf_part,cell_area_um2,748794
bf_part,core_area_um2,1.95472e+06
bf_part,die_area_um2,1.98855e+06
bf_part,excepted_endpoints,18
bf_part,exceptions,8
bf_part,hold_slack_ns,0.039954
bf_part,max_delays_ns,8.51
bf_part,period_ns,8.51
bf_part,power_mw,24.5467
bf_part,setup_slack_ns,0.017654
bf_part,synth_cells,42875
bf_part,timed_endpoints,53229
bf_part,wire_length_um,2.91705e+06
