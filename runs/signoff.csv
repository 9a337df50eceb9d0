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
cepheus_rce_1250,bench_cycles,70971
cepheus_rce_1250,bench_feedthrough_cycles,4
cepheus_rce_1250,bench_frame_size_pct,99.12
cepheus_rce_1250,bench_pixels_per_cycle,1
cepheus_rce_1250,bench_rate_loop_cycles,8
cepheus_rce_1250,cell_area_um2,10883
cepheus_rce_1250,core_area_um2,42813
cepheus_rce_1250,die_area_um2,44016.3
cepheus_rce_1250,excepted_endpoints,748
cepheus_rce_1250,exceptions,24
cepheus_rce_1250,hold_slack_ns,0.005184
cepheus_rce_1250,max_delays_ns,15.8
cepheus_rce_1250,period_ns,0.8
cepheus_rce_1250,power_mw,119.578
cepheus_rce_1250,setup_slack_ns,0.021719
cepheus_rce_1250,synth_cells,60260
cepheus_rce_1250,timed_endpoints,64582
cepheus_rce_1250,wire_length_um,467175
cepheus_rce_1250_eco3,bench_cycles,70971
cepheus_rce_1250_eco3,bench_feedthrough_cycles,4
cepheus_rce_1250_eco3,bench_frame_size_pct,99.12
cepheus_rce_1250_eco3,bench_pixels_per_cycle,1
cepheus_rce_1250_eco3,bench_rate_loop_cycles,8
cepheus_rce_1250_eco3,cell_area_um2,11012.3
cepheus_rce_1250_eco3,core_area_um2,42813
cepheus_rce_1250_eco3,die_area_um2,44016.3
cepheus_rce_1250_eco3,excepted_endpoints,724
cepheus_rce_1250_eco3,exceptions,24
cepheus_rce_1250_eco3,hold_slack_ns,0.008011
cepheus_rce_1250_eco3,max_delays_ns,15.8
cepheus_rce_1250_eco3,period_ns,0.8
cepheus_rce_1250_eco3,power_mw,119.952
cepheus_rce_1250_eco3,setup_slack_ns,0.017921
cepheus_rce_1250_eco3,synth_cells,60646
cepheus_rce_1250_eco3,timed_endpoints,65012
cepheus_rce_1250_eco3,wire_length_um,477318
cepheus_rce_eco1,bench_cycles,70880
cepheus_rce_eco1,bench_feedthrough_cycles,4
cepheus_rce_eco1,bench_frame_size_pct,99.12
cepheus_rce_eco1,bench_pixels_per_cycle,1
cepheus_rce_eco1,bench_rate_loop_cycles,8
cepheus_rce_eco1,cell_area_um2,10704.9
cepheus_rce_eco1,core_area_um2,42813
cepheus_rce_eco1,die_area_um2,44016.3
cepheus_rce_eco1,excepted_endpoints,748
cepheus_rce_eco1,exceptions,24
cepheus_rce_eco1,hold_slack_ns,0.006066
cepheus_rce_eco1,max_delays_ns,15.888
cepheus_rce_eco1,period_ns,0.888
cepheus_rce_eco1,power_mw,110.676
cepheus_rce_eco1,setup_slack_ns,0.041434
cepheus_rce_eco1,synth_cells,59801
cepheus_rce_eco1,timed_endpoints,64570
cepheus_rce_eco1,wire_length_um,456588
cepheus_rce_eco2,bench_cycles,70880
cepheus_rce_eco2,bench_feedthrough_cycles,4
cepheus_rce_eco2,bench_frame_size_pct,99.12
cepheus_rce_eco2,bench_pixels_per_cycle,1
cepheus_rce_eco2,bench_rate_loop_cycles,8
cepheus_rce_eco2,cell_area_um2,10727.8
cepheus_rce_eco2,core_area_um2,42813
cepheus_rce_eco2,die_area_um2,44016.3
cepheus_rce_eco2,excepted_endpoints,748
cepheus_rce_eco2,exceptions,24
cepheus_rce_eco2,hold_slack_ns,0.006068
cepheus_rce_eco2,max_delays_ns,15.888
cepheus_rce_eco2,period_ns,0.888
cepheus_rce_eco2,power_mw,110.701
cepheus_rce_eco2,setup_slack_ns,0.04159
cepheus_rce_eco2,synth_cells,60030
cepheus_rce_eco2,timed_endpoints,64582
cepheus_rce_eco2,wire_length_um,464690
cepheus_rce_eco3,bench_cycles,70880
cepheus_rce_eco3,bench_feedthrough_cycles,4
cepheus_rce_eco3,bench_frame_size_pct,99.12
cepheus_rce_eco3,bench_pixels_per_cycle,1
cepheus_rce_eco3,bench_rate_loop_cycles,8
cepheus_rce_eco3,cell_area_um2,10885.3
cepheus_rce_eco3,core_area_um2,42813
cepheus_rce_eco3,die_area_um2,44016.3
cepheus_rce_eco3,excepted_endpoints,724
cepheus_rce_eco3,exceptions,24
cepheus_rce_eco3,hold_slack_ns,0.007831
cepheus_rce_eco3,max_delays_ns,15.888
cepheus_rce_eco3,period_ns,0.888
cepheus_rce_eco3,power_mw,111.229
cepheus_rce_eco3,setup_slack_ns,0.036091
cepheus_rce_eco3,synth_cells,60031
cepheus_rce_eco3,timed_endpoints,65012
cepheus_rce_eco3,wire_length_um,466764
