run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_markers,cell_area_um2,cells
first_pass_1,place,-243.4,-13851.4,,,,8103.9,53581
first_pass_1,cts,26.8,0.0,7.9,,,8472.3,57427
first_pass_1,global_route,18.7,0.0,8.8,0,,8565.8,58519
first_pass_1,final,25.6,0.0,4.0,0,2210,8565.8,58519
first_pass_3,place,-104.5,-3159.0,,,,8081.1,53416
first_pass_3,cts,31.2,0.0,8.4,,,8386.9,56617
first_pass_3,global_route,16.2,0.0,8.6,0,,8481.8,57718
first_pass_3,final,23.6,0.0,8.4,0,2206,8481.8,57718
