name,figure,value
cepheus_rce,bench_cycles,70762
cepheus_rce,bench_feedthrough_cycles,4
cepheus_rce,bench_frame_size_pct,98.8
cepheus_rce,bench_pixels_per_cycle,1
cepheus_rce,bench_rate_loop_cycles,8
cepheus_rce,cell_area_um2,9117.92
cepheus_rce,core_area_um2,42813
cepheus_rce,die_area_um2,44016.3
cepheus_rce,excepted_endpoints,744
cepheus_rce,exceptions,24
cepheus_rce,hold_slack_ns,0.006779
cepheus_rce,max_delays_ns,15.888
cepheus_rce,period_ns,0.888
cepheus_rce,power_mw,107.427
cepheus_rce,setup_slack_ns,0.031485
cepheus_rce,synth_cells,49970
cepheus_rce,timed_endpoints,51900
cepheus_rce,wire_length_um,411650
