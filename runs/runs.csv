run,stage,reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_markers,signoff_drc_markers,cell_area_um2,cells
first_pass_1,place,final,-243.4,-13851.4,,,,,8103.9,53581
first_pass_1,cts,final,26.8,0.0,7.9,,,,8472.3,57427
first_pass_1,global_route,final,18.7,0.0,8.8,0,,,8565.8,58519
first_pass_1,final,final,25.6,0.0,4.0,0,2210,,8565.8,58519
first_pass_3,place,final,-104.5,-3159.0,,,,,8081.1,53416
first_pass_3,cts,final,31.2,0.0,8.4,,,,8386.9,56617
first_pass_3,global_route,final,16.2,0.0,8.6,0,,,8481.8,57718
first_pass_3,final,final,23.6,0.0,8.4,0,2206,,8481.8,57718
second_full_pass,place,final,16.2,0.0,0.2,,,,8650.8,56924
second_full_pass,cts,final,18.7,0.0,8.2,,,,,60719
second_full_pass,global_route,final,16.9,0.0,8.3,,,,9103.2,62100
second_full_pass,final,final,24.6,0.0,5.9,,2208,,9103.2,62100
third_full_pass,place,final,28.5,0.0,0.3,,,,,57131
third_full_pass,cts,final,29.3,0.0,8.2,,,,,60574
third_full_pass,global_route,final,26.2,0.0,8.2,,,,9092.0,61627
third_full_pass,final,final,38.9,0.0,8.0,,2196,,9092.0,61627
fourth_full_pass,place,final,15.2,0.0,0.3,,,,8696.5,57504
fourth_full_pass,cts,final,28.4,0.0,8.1,,,,9069.5,61243
fourth_full_pass,global_route,final,22.9,0.0,8.3,1,,,9180.6,62475
fourth_full_pass,final,final,39.6,0.0,8.3,1,2194,,9180.6,62475
fifth_full_pass,place,final,15.2,0.0,0.3,,,,8696.5,57504
fifth_full_pass,cts,final,22.6,0.0,8.2,,,,9070.3,61237
fifth_full_pass,global_route,final,26.0,0.0,8.1,,,,9182.9,62514
fifth_full_pass,final,final,36.6,0.0,6.1,,,,9182.9,62514
fifth_full_pass,signoff,final,43.8,,7.7,,3,135,9101.0,59705
sixth_full_pass,place,final,22.6,0.0,0.5,,,,8735.4,57748
sixth_full_pass,cts,final,26.9,0.0,8.0,,,,9010.1,60914
sixth_full_pass,global_route,final,26.3,0.0,8.2,9,,,9108.5,61996
sixth_full_pass,final,final,25.7,0.0,5.6,,0,,9108.5,61996
sixth_full_pass,signoff,final,27.0,,4.0,,0,0,9025.2,59139
seventh_full_pass,place,final,-5.0,-8.6,0.5,,,,8735.4,57748
seventh_full_pass,cts,final,9.6,0.0,7.9,,,,8979.8,60376
seventh_full_pass,global_route,final,17.9,0.0,8.2,2,,,9095.9,61478
seventh_full_pass,final,final,29.7,0.0,8.1,,0,,9101.9,61557
eighth_full_pass,place,final,-91.9,-1260.7,0.3,,,,8701.9,57531
eighth_full_pass,cts,final,-27.7,-27.7,8.0,,,,8982.9,60313
eighth_full_pass,global_route,final,17.8,0.0,8.2,1,,,9067.1,61327
eighth_full_pass,final,final,24.2,0.0,6.7,,0,,9079.3,61483
ninth_full_pass,place,final,-91.9,-1260.7,0.3,,,,8701.9,57531
ninth_full_pass,cts,final,-27.7,-27.7,8.0,,,,8982.9,60313
ninth_full_pass,global_route,final,18.1,0.0,8.4,2,,,9142.5,62451
ninth_full_pass,final,final,28.8,0.0,7.4,,0,,9142.5,62451
tenth_full_pass,place,final,22.5,0.0,0.5,,,,8712.1,57534
tenth_full_pass,cts,final,22.0,0.0,7.8,,,,9017.5,60694
tenth_full_pass,global_route,final,14.0,0.0,8.5,1,,,9108.2,61828
tenth_full_pass,final,final,21.1,0.0,7.6,,0,,9108.2,61828
eleventh_full_pass,place,final,22.5,0.0,0.5,,,,8712.0,57532
eleventh_full_pass,cts,final,-54.3,-54.3,8.1,,,,9089.0,60812
eleventh_full_pass,global_route,final,18.2,0.0,8.1,1,,,9183.0,61959
eleventh_full_pass,final,final,25.6,0.0,7.9,,0,,9183.0,61959
twelfth_full_pass,place,final,22.5,0.0,0.5,,,,8712.0,57532
twelfth_full_pass,cts,final,-54.3,-54.3,7.6,,,,9091.5,60817
twelfth_full_pass,global_route,final,24.0,0.0,8.2,2,,,9199.0,61982
twelfth_full_pass,final,final,36.4,0.0,8.3,,0,,9199.0,61982
thirteenth_full_pass,place,final,22.5,0.0,0.5,,,,8711.9,57530
thirteenth_full_pass,cts,final,-24.9,-24.9,8.1,,,,9080.2,60740
thirteenth_full_pass,global_route,final,20.5,0.0,9.6,3,,,9201.2,61892
thirteenth_full_pass,final,final,25.9,0.0,8.5,,0,,9201.2,61892
thirteenth_full_pass,signoff,final,31.5,,6.8,,0,0,9117.9,59035
fourteenth_full_pass,place,final,22.5,0.0,0.5,,,,8711.9,57530
fourteenth_full_pass,cts,final,-24.9,-24.9,8.1,,,,9080.2,60740
fourteenth_full_pass,global_route,final,20.5,0.0,9.6,3,,,9201.2,61892
fourteenth_full_pass,final,final,25.9,0.0,8.5,,0,,9201.2,61892
fourteenth_full_pass,signoff,final,31.5,,6.8,,0,0,9117.9,59035
fifteenth_full_pass,place,final,22.5,0.0,0.5,,,,8711.9,57530
fifteenth_full_pass,cts,final,-24.9,-24.9,8.1,,,,9080.2,60740
fifteenth_full_pass,global_route,final,20.5,0.0,9.6,3,,,9201.2,61892
fifteenth_full_pass,final,final,25.9,0.0,8.5,,0,,9201.2,61892
sixteenth_full_pass,place,final,22.5,0.0,0.5,,,,8711.9,57530
sixteenth_full_pass,cts,final,-24.9,-24.9,8.1,,,,9080.2,60740
sixteenth_full_pass,global_route,final,20.5,0.0,9.6,3,,,9201.2,61892
sixteenth_full_pass,final,final,25.9,0.0,8.5,,0,,9201.2,61892
seventeenth_full_pass,place,final,22.5,0.0,0.5,,,,8711.9,57530
seventeenth_full_pass,cts,final,-24.9,-24.9,8.1,,,,9080.2,60740
seventeenth_full_pass,global_route,final,11.5,0.0,8.1,2,,,9193.7,61937
seventeenth_full_pass,final,final,22.8,0.0,8.0,,0,,9193.7,61937
eighteenth_full_pass,place,final,-244.1,-244.1,0.7,,,,8706.7,57575
eighteenth_full_pass,cts,final,27.0,0.0,7.8,,,,9148.5,61678
eighteenth_full_pass,global_route,final,26.7,0.0,8.8,1,,,9261.9,62892
eighteenth_full_pass,final,final,35.8,0.0,6.3,,0,,9261.9,62892
nineteenth_full_pass,place,final,22.5,0.0,0.5,,,,8711.9,57530
nineteenth_full_pass,cts,final,-24.9,-24.9,8.1,,,,9080.2,60740
nineteenth_full_pass,global_route,final,11.5,0.0,8.1,2,,,9193.7,61937
nineteenth_full_pass,final,final,22.8,0.0,8.0,,0,,9193.7,61937
nineteenth_full_pass,signoff,final,30.1,,7.8,,0,0,9110.4,59080
twentieth_pass_first_try,place,cts,13.748,0.000,0.115,,,,10455.0,68247
twentieth_pass_first_try,cts,cts,25.4,0.0,7.9,,,,10843.7,71444
twentieth_full_pass,place,final,20.188,0.000,0.531,,,,10432.6,68135
twentieth_full_pass,cts,final,21.2,0.0,7.9,,,,10830.9,71289
twentieth_full_pass,global_route,final,22.2,0.0,8.5,0,,,10974.7,72891
twentieth_full_pass,final,final,26.8,0.0,8.9,,0,,10998.4,73190
twentieth_full_pass,signoff,final,32.7,,5.0,,0,0,10915.1,70333
twenty_first_full_pass,place,final,8.715,0.000,0.399,,,,10441.0,68173
twenty_first_full_pass,cts,final,22.1,0.0,8.3,,,,10918.7,72643
twenty_first_full_pass,global_route,final,19.7,0.0,8.5,2,,,11065.8,74276
twenty_first_full_pass,final,final,21.3,0.0,5.7,,0,,11101.0,74721
twenty_second_full_pass,place,final,-103.459,-7847.770,0.465,,,,10468.0,68447
twenty_second_full_pass,cts,final,18.4,0.0,7.1,,,,10855.1,71335
twenty_second_full_pass,global_route,final,15.9,0.0,8.6,2,,,11000.3,72955
twenty_second_full_pass,final,final,12.5,0.0,5.0,,0,,11017.6,73181
twenty_third_full_pass,place,final,-103.459,-7847.770,0.465,,,,10468.0,68447
twenty_third_full_pass,cts,final,18.4,0.0,7.1,,,,10855.1,71335
twenty_third_full_pass,global_route,final,16.7,0.0,8.2,1,,,10980.7,72932
twenty_third_full_pass,final,final,16.4,0.0,6.8,,0,,11005.0,73240
twenty_fourth_full_pass,place,final,23.703,0.000,1.409,,,,10455.7,68247
twenty_fourth_full_pass,cts,final,18.6,0.0,8.0,,,,10950.3,72114
twenty_fourth_full_pass,global_route,final,28.8,0.0,8.3,0,,,11104.6,73883
twenty_fourth_full_pass,final,final,27.1,0.0,7.6,,0,,11104.6,73883
twenty_fourth_full_pass,signoff,final,32.1,,7.5,,0,0,11021.3,71026
twenty_fifth_full_pass,place,final,23.703,0.000,1.409,,,,10455.7,68247
twenty_fifth_full_pass,cts,final,22.1,0.0,7.7,,,,10948.2,72187
twenty_fifth_full_pass,global_route,final,22.2,0.0,8.4,3,,,11088.7,73778
twenty_fifth_full_pass,final,final,25.9,0.0,7.9,,0,,11112.7,74090
twenty_sixth_full_pass,place,final,23.703,0.000,1.409,,,,10455.7,68247
twenty_sixth_full_pass,cts,final,27.4,0.0,7.3,,,,10943.7,72201
twenty_sixth_full_pass,global_route,final,28.9,0.0,8.6,2,,,11098.5,73805
twenty_sixth_full_pass,final,final,36.2,0.0,7.4,,0,,11098.5,73805
twenty_seventh_full_pass,place,final,23.703,0.000,1.409,,,,10455.7,68247
twenty_seventh_full_pass,cts,final,27.4,0.0,7.3,,,,10943.7,72201
twenty_seventh_full_pass,global_route,final,28.9,0.0,8.3,1,,,11102.3,73827
twenty_seventh_full_pass,final,final,36.4,0.0,8.4,,0,,11129.5,74184
thirtieth_full_pass,place,final,23.703,0.000,1.409,,,,10455.7,68247
thirtieth_full_pass,cts,final,27.4,0.0,7.3,,,,10943.7,72201
thirtieth_full_pass,global_route,final,28.9,0.0,8.6,2,,,11098.5,73805
thirtieth_full_pass,final,final,36.2,0.0,7.4,,0,,11098.5,73805
thirty_first_full_pass,place,final,23.703,0.000,1.409,,,,10455.7,68247
thirty_first_full_pass,cts,final,27.4,0.0,7.3,,,,10943.7,72201
thirty_first_full_pass,global_route,final,25.6,0.0,8.0,1,,,11096.1,73823
thirty_first_full_pass,final,final,32.2,0.0,6.4,,0,,11096.1,73823
thirty_first_full_pass,signoff,final,39.4,,5.8,,0,0,11012.8,70966
thirty_second_full_pass,global_route,final,20.7,0.0,5.8,2,,,11084.7,73796
thirty_second_full_pass,final,final,28.7,0.0,8.2,,0,,11108.3,74108
thirty_second_full_pass,signoff,final,37.3,,8.1,,0,0,11025.0,71251
thirty_third_trial_1,cts,global_route,19.3,0.0,7.9,,,,10730.2,70149
thirty_third_trial_1,global_route,global_route,25.2,0.0,5.7,0,,,10866.2,71675
thirty_third_trial_2,cts,global_route,19.3,0.0,8.1,,,,10742.3,70161
thirty_third_trial_2,global_route,global_route,15.8,0.0,5.4,1,,,10880.4,71725
thirty_third_trial_3,cts,final,16.5,0.0,8.1,,,,10713.1,69737
thirty_third_trial_3,global_route,final,15.1,0.0,8.0,0,,,10842.0,71196
thirty_third_trial_3,final,final,26.7,0.0,8.1,,0,,10865.0,71489
thirty_third_trial_4,cts,final,16.5,0.0,8.1,,,,10713.1,69737
thirty_third_trial_4,global_route,final,15.1,0.0,8.0,0,,,10842.4,71201
thirty_third_trial_4,final,final,25.7,0.0,8.0,,0,,10842.4,71201
thirty_third_trial_5,cts,final,16.5,0.0,8.1,,,,10713.1,69737
thirty_third_trial_5,global_route,final,15.1,0.0,8.0,0,,,10842.4,71201
thirty_third_trial_5,final,final,26.3,0.0,8.0,,0,,10842.4,71201
thirty_third_trial_6,cts,final,20.0,0.0,8.1,,,,10702.3,69806
thirty_third_trial_6,global_route,final,21.1,0.0,8.8,1,,,10836.2,71333
thirty_third_trial_6,final,final,30.2,0.0,6.4,,0,,10836.2,71333
thirty_third_trial_7,place,final,11.810,0.000,0.435,,,,10452.2,68278
thirty_third_trial_7,cts,final,21.8,0.0,7.9,,,,10827.4,71431
thirty_third_trial_7,global_route,final,14.7,0.0,8.5,1,,,10979.2,73177
thirty_third_trial_7,final,final,17.4,0.0,7.7,,0,,10979.2,73177
thirty_third_full_pass,place,final,10.689,0.000,0.435,,,,10439.8,68128
thirty_third_full_pass,cts,final,20.9,0.0,8.0,,,,10663.2,69309
thirty_third_full_pass,global_route,final,24.4,0.0,8.1,0,,,10768.4,70539
thirty_third_full_pass,final,final,30.4,0.0,8.3,,0,,10768.4,70539
thirty_third_full_pass,signoff,final,41.4,,7.8,,0,0,10685.0,67682
eco1,final,final,30.4,0.0,6.0,,0,,10788.2,70697
eco1,signoff,final,41.4,,6.1,,0,0,10704.9,67840
eco2,final,final,30.6,0.0,6.0,,0,,10811.1,70957
eco2,signoff,final,41.6,,6.1,,0,0,10727.8,68100
grade_1250_attempt_0,place,final,-10.1,-13.6,0.9,,,,10534.3,68770
grade_1250_attempt_0,cts,final,21.1,0.0,4.4,,,,10807.5,70533
grade_1250_attempt_0,global_route,final,13.8,0.0,8.3,1,,,10895.4,71758
grade_1250_attempt_0,final,final,17.6,0.0,7.1,,0,,10895.4,71758
grade_1250_attempt_1,place,final,15.1,0.0,1.3,,,,10535.4,68850
grade_1250_attempt_1,cts,final,7.2,0.0,8.0,,,,10847.9,70842
grade_1250_attempt_1,global_route,final,17.9,0.0,4.3,0,,,10945.1,72157
grade_1250_attempt_1,final,final,16.5,0.0,7.8,,0,,10945.1,72157
grade_1250_attempt_1,signoff,final,23.6,,4.4,,0,0,10862.0,
grade_1250_attempt_2,place,final,15.1,0.0,1.3,,,,10535.4,68850
grade_1250_attempt_2,cts,final,7.2,0.0,8.0,,,,10847.9,70842
grade_1250_attempt_2,global_route,final,17.8,0.0,4.3,0,,,10966.3,72447
grade_1250_attempt_2,final,final,15.0,0.0,8.3,,0,,10966.3,72447
grade_1250_attempt_2,signoff,final,21.7,,5.2,,0,0,10883.0,69590
repair_trial_eco2_rtl,global_route,final,22.7,0.0,8.3,0,,,,
repair_trial_eco2_rtl,final,final,30.5,0.0,7.8,,0,,10836.0,71482
repair_888_1,global_route,final,26.0,0.0,8.2,0,,,10968.5,72240
repair_888_1,final,final,27.2,0.0,8.4,,0,,10968.5,72240
repair_800_1,global_route,final,15.3,0.0,8.0,0,,,11066.4,73242
repair_800_1,final,final,5.2,0.0,6.3,,0,,11066.4,73242
repair_888_2,place,final,20.1,0.0,0.4,,,,10572.3,68962
repair_888_2,cts,final,18.7,0.0,7.6,,,,10815.8,70445
repair_888_2,global_route,final,26.0,0.0,8.2,0,,,10968.6,72241
repair_888_2,final,final,27.5,0.0,8.2,,0,,10968.6,72241
repair_800_2,place,final,1.7,0.0,0.3,,,,10536.0,68908
repair_800_2,cts,final,-53.9,-53.9,8.2,,,,10867.8,71130
repair_800_2,global_route,final,15.3,0.0,8.0,0,,,11066.4,73243
repair_800_2,final,final,14.1,0.0,8.2,,0,,11095.6,73589
repair_888_2,signoff,final,36.1,,7.8,,0,0,10885.3,69384
repair_800_2,signoff,final,17.9,,8.0,,0,0,11012.3,70732
