name,figure,value
cepheus_rce,bench_cycles,70762
cepheus_rce,bench_feedthrough_cycles,4
cepheus_rce,bench_frame_size_pct,98.8
cepheus_rce,bench_pixels_per_cycle,1
cepheus_rce,bench_rate_loop_cycles,8
cepheus_rce,cell_area_um2,9100.95
cepheus_rce,core_area_um2,41632.1
cepheus_rce,die_area_um2,42819.2
cepheus_rce,excepted_endpoints,744
cepheus_rce,exceptions,24
cepheus_rce,hold_slack_ns,0.007708
cepheus_rce,max_delays_ns,15.888
cepheus_rce,period_ns,0.888
cepheus_rce,power_mw,105.023
cepheus_rce,setup_slack_ns,0.043756
cepheus_rce,synth_cells,49970
cepheus_rce,timed_endpoints,51900
cepheus_rce,wire_length_um,418569
