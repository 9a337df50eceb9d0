run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_markers,cell_area_um2,cells
first_pass_1,place,-243.4,-13851.4,,,,8103.9,53581
first_pass_1,cts,26.8,0.0,7.9,,,8472.3,57427
first_pass_1,global_route,18.7,0.0,8.8,0,,8565.8,58519
first_pass_1,final,25.6,0.0,4.0,0,2210,8565.8,58519
first_pass_3,place,-104.5,-3159.0,,,,8081.1,53416
first_pass_3,cts,31.2,0.0,8.4,,,8386.9,56617
first_pass_3,global_route,16.2,0.0,8.6,0,,8481.8,57718
first_pass_3,final,23.6,0.0,8.4,0,2206,8481.8,57718
second_full_pass,place,16.2,0.0,0.2,,,8650.8,56924
second_full_pass,cts,18.7,0.0,8.2,,,,60719
second_full_pass,global_route,16.9,0.0,8.3,,,9103.2,62100
second_full_pass,final,24.6,0.0,5.9,,2208,9103.2,62100
third_full_pass,place,28.5,0.0,0.3,,,,57131
third_full_pass,cts,29.3,0.0,8.2,,,,60574
third_full_pass,global_route,26.2,0.0,8.2,,,9092.0,61627
third_full_pass,final,38.9,0.0,8.0,,2196,9092.0,61627
fourth_full_pass,place,15.2,0.0,0.3,,,8696.5,57504
fourth_full_pass,cts,28.4,0.0,8.1,,,9069.5,61243
fourth_full_pass,global_route,22.9,0.0,8.3,1,,9180.6,62475
fourth_full_pass,final,39.6,0.0,8.3,1,2194,9180.6,62475
fifth_full_pass,place,15.2,0.0,0.3,,,8696.5,57504
fifth_full_pass,cts,22.6,0.0,8.2,,,9070.3,61237
fifth_full_pass,global_route,26.0,0.0,8.1,,,9182.9,62514
fifth_full_pass,final,36.6,0.0,6.1,,,9182.9,62514
fifth_full_pass,signoff,43.8,,7.7,,3,9101.0,59705
