name,figure,value
cepheus_rce,bench_cycles,70880
cepheus_rce,bench_feedthrough_cycles,4
cepheus_rce,bench_frame_size_pct,99.12
cepheus_rce,bench_pixels_per_cycle,1
cepheus_rce,bench_rate_loop_cycles,8
cepheus_rce,cell_area_um2,10685
cepheus_rce,core_area_um2,42813
cepheus_rce,die_area_um2,44016.3
cepheus_rce,excepted_endpoints,744
cepheus_rce,exceptions,24
cepheus_rce,hold_slack_ns,0.007772
cepheus_rce,max_delays_ns,15.888
cepheus_rce,period_ns,0.888
cepheus_rce,power_mw,110.62
cepheus_rce,setup_slack_ns,0.041444
cepheus_rce,synth_cells,59770
cepheus_rce,timed_endpoints,64482
cepheus_rce,wire_length_um,452495
