name,figure,value
snipefly_enc,bench_cycles,18234
snipefly_enc,bench_pixels_per_cycle,4
snipefly_enc,cell_area_um2,22201.2
snipefly_enc,core_area_um2,52299
snipefly_enc,die_area_um2,52422.7
snipefly_enc,excepted_endpoints,86501
snipefly_enc,exceptions,17
snipefly_enc,hold_slack_ns,0.00596
snipefly_enc,max_delays_ns,17.111
snipefly_enc,period_ns,1.111
snipefly_enc,power_mw,149.344
snipefly_enc,setup_slack_ns,0.005501
snipefly_enc,synth_cells,138027
snipefly_enc,timed_endpoints,135225
snipefly_enc,wire_length_um,1.00704e+06
snipefly_enc_eco,bench_cycles,18234
snipefly_enc_eco,bench_pixels_per_cycle,4
snipefly_enc_eco,cell_area_um2,22218.3
snipefly_enc_eco,cells_disturbed,287
snipefly_enc_eco,core_area_um2,52299
snipefly_enc_eco,die_area_um2,52422.7
snipefly_enc_eco,excepted_endpoints,86503
snipefly_enc_eco,exceptions,19
snipefly_enc_eco,hold_slack_ns,0.005958
snipefly_enc_eco,max_delays_ns,17.111
snipefly_enc_eco,multicycles,3
snipefly_enc_eco,period_ns,1.111
snipefly_enc_eco,power_mw,149.451
snipefly_enc_eco,setup_slack_ns,0.005937
snipefly_enc_eco,synth_cells,138027
snipefly_enc_eco,timed_endpoints,135225
snipefly_enc_eco,wire_length_um,1.02369e+06
