name,figure,value
hazelton_nr,bench_cycles_per_kpixel,1268
hazelton_nr,bench_flush_cycles,8919
hazelton_nr,bench_half_end_ns,20538
hazelton_nr,bench_half_start_ns,13200
hazelton_nr,bench_idle_end_ns,3568
hazelton_nr,bench_idle_start_ns,897
hazelton_nr,bench_quarter_end_ns,25592
hazelton_nr,bench_quarter_start_ns,16451
hazelton_nr,bench_workload_end_ns,17282
hazelton_nr,bench_workload_start_ns,8039
hazelton_nr,cell_area_um2,10648.9
hazelton_nr,core_area_um2,31775.3
hazelton_nr,die_area_um2,33367.7
hazelton_nr,excepted_endpoints,0
hazelton_nr,exceptions,1
hazelton_nr,hold_slack_ns,0.00312
hazelton_nr,period_ns,0.889
hazelton_nr,power_mw,75.3015
hazelton_nr,setup_slack_ns,0.02332
hazelton_nr,synth_cells,56902
hazelton_nr,timed_endpoints,73910
hazelton_nr,wire_length_um,395411
hazelton_nr_b,bench_cycles_per_kpixel,1268
hazelton_nr_b,bench_flush_cycles,8919
hazelton_nr_b,bench_half_end_ns,20538
hazelton_nr_b,bench_half_start_ns,13200
hazelton_nr_b,bench_idle_end_ns,3568
hazelton_nr_b,bench_idle_start_ns,897
hazelton_nr_b,bench_quarter_end_ns,25592
hazelton_nr_b,bench_quarter_start_ns,16451
hazelton_nr_b,bench_workload_end_ns,17282
hazelton_nr_b,bench_workload_start_ns,8039
hazelton_nr_b,cell_area_um2,10625
hazelton_nr_b,core_area_um2,31775.3
hazelton_nr_b,die_area_um2,33367.7
hazelton_nr_b,excepted_endpoints,0
hazelton_nr_b,exceptions,1
hazelton_nr_b,hold_slack_ns,0.008699
hazelton_nr_b,period_ns,0.889
hazelton_nr_b,power_mw,74.0902
hazelton_nr_b,setup_slack_ns,0.028762
hazelton_nr_b,stdcell_clock_share,0.216233
hazelton_nr_b,stdcell_power_mw,27.3068
hazelton_nr_b,synth_cells,56520
hazelton_nr_b,timed_endpoints,72183
hazelton_nr_b,wire_length_um,392353
hazelton_nr_c,bench_cycles_per_kpixel,1268
hazelton_nr_c,bench_flush_cycles,8919
hazelton_nr_c,bench_half_end_ns,18461
hazelton_nr_c,bench_half_start_ns,11865
hazelton_nr_c,bench_idle_end_ns,3208
hazelton_nr_c,bench_idle_start_ns,807
hazelton_nr_c,bench_quarter_end_ns,23004
hazelton_nr_c,bench_quarter_start_ns,14787
hazelton_nr_c,bench_workload_end_ns,15534
hazelton_nr_c,bench_workload_start_ns,7226
hazelton_nr_c,cell_area_um2,10802.5
hazelton_nr_c,core_area_um2,31775.3
hazelton_nr_c,die_area_um2,33367.7
hazelton_nr_c,excepted_endpoints,0
hazelton_nr_c,exceptions,1
hazelton_nr_c,hold_slack_ns,0.00809
hazelton_nr_c,period_ns,0.8
hazelton_nr_c,power_mw,54.4499
hazelton_nr_c,setup_slack_ns,0.025384
hazelton_nr_c,stdcell_clock_share,0.219068
hazelton_nr_c,stdcell_power_mw,31.2078
hazelton_nr_c,synth_cells,57504
hazelton_nr_c,timed_endpoints,73944
hazelton_nr_c,wire_length_um,389224
hazelton_nr_c_1125,bench_cycles_per_kpixel,1268
hazelton_nr_c_1125,bench_flush_cycles,8919
hazelton_nr_c_1125,bench_half_end_ns,20538
hazelton_nr_c_1125,bench_half_start_ns,13200
hazelton_nr_c_1125,bench_idle_end_ns,3568
hazelton_nr_c_1125,bench_idle_start_ns,897
hazelton_nr_c_1125,bench_quarter_end_ns,25592
hazelton_nr_c_1125,bench_quarter_start_ns,16451
hazelton_nr_c_1125,bench_workload_end_ns,17282
hazelton_nr_c_1125,bench_workload_start_ns,8039
hazelton_nr_c_1125,cell_area_um2,10802.5
hazelton_nr_c_1125,core_area_um2,31775.3
hazelton_nr_c_1125,die_area_um2,33367.7
hazelton_nr_c_1125,excepted_endpoints,0
hazelton_nr_c_1125,exceptions,1
hazelton_nr_c_1125,hold_slack_ns,0.00809
hazelton_nr_c_1125,period_ns,0.889
hazelton_nr_c_1125,power_mw,49.0691
hazelton_nr_c_1125,setup_slack_ns,0.113093
hazelton_nr_c_1125,stdcell_clock_share,0.219049
hazelton_nr_c_1125,stdcell_power_mw,28.0584
hazelton_nr_c_1125,synth_cells,57504
hazelton_nr_c_1125,timed_endpoints,73944
hazelton_nr_c_1125,wire_length_um,389224
hazelton_nr_d,bench_cycles_per_kpixel,1268
hazelton_nr_d,bench_flush_cycles,8919
hazelton_nr_d,bench_half_end_ns,18461
hazelton_nr_d,bench_half_start_ns,11865
hazelton_nr_d,bench_idle_end_ns,3208
hazelton_nr_d,bench_idle_start_ns,807
hazelton_nr_d,bench_quarter_end_ns,23004
hazelton_nr_d,bench_quarter_start_ns,14787
hazelton_nr_d,bench_workload_end_ns,15534
hazelton_nr_d,bench_workload_start_ns,7226
hazelton_nr_d,cell_area_um2,10182.2
hazelton_nr_d,core_area_um2,27520.2
hazelton_nr_d,die_area_um2,28994
hazelton_nr_d,die_aspect,1.40526
hazelton_nr_d,excepted_endpoints,0
hazelton_nr_d,exceptions,1
hazelton_nr_d,hold_slack_ns,0.007132
hazelton_nr_d,period_ns,0.8
hazelton_nr_d,power_mw,52.9917
hazelton_nr_d,setup_slack_ns,0.025607
hazelton_nr_d,stdcell_clock_share,0.220749
hazelton_nr_d,stdcell_power_mw,29.753
hazelton_nr_d,synth_cells,51365
hazelton_nr_d,timed_endpoints,74456
hazelton_nr_d,wire_length_um,354638
hazelton_nr_d_1125,bench_cycles_per_kpixel,1268
hazelton_nr_d_1125,bench_flush_cycles,8919
hazelton_nr_d_1125,bench_half_end_ns,20538
hazelton_nr_d_1125,bench_half_start_ns,13200
hazelton_nr_d_1125,bench_idle_end_ns,3568
hazelton_nr_d_1125,bench_idle_start_ns,897
hazelton_nr_d_1125,bench_quarter_end_ns,25592
hazelton_nr_d_1125,bench_quarter_start_ns,16451
hazelton_nr_d_1125,bench_workload_end_ns,17282
hazelton_nr_d_1125,bench_workload_start_ns,8039
hazelton_nr_d_1125,cell_area_um2,10182.2
hazelton_nr_d_1125,core_area_um2,27520.2
hazelton_nr_d_1125,die_area_um2,28994
hazelton_nr_d_1125,die_aspect,1.40526
hazelton_nr_d_1125,excepted_endpoints,0
hazelton_nr_d_1125,exceptions,1
hazelton_nr_d_1125,hold_slack_ns,0.007132
hazelton_nr_d_1125,period_ns,0.889
hazelton_nr_d_1125,power_mw,47.7578
hazelton_nr_d_1125,setup_slack_ns,0.109641
hazelton_nr_d_1125,stdcell_clock_share,0.220738
hazelton_nr_d_1125,stdcell_power_mw,26.7502
hazelton_nr_d_1125,synth_cells,51365
hazelton_nr_d_1125,timed_endpoints,74456
hazelton_nr_d_1125,wire_length_um,354638
hazelton_nr_e,bench_cycles_per_kpixel,1259
hazelton_nr_e,bench_flush_cycles,17895
hazelton_nr_e,bench_half_end_ns,30370
hazelton_nr_e,bench_half_start_ns,23692
hazelton_nr_e,bench_idle_end_ns,18718
hazelton_nr_e,bench_idle_start_ns,16317
hazelton_nr_e,bench_quarter_end_ns,37904
hazelton_nr_e,bench_quarter_start_ns,29571
hazelton_nr_e,bench_workload_end_ns,22786
hazelton_nr_e,bench_workload_start_ns,14407
hazelton_nr_e,cell_area_um2,12554.1
hazelton_nr_e,core_area_um2,47987.6
hazelton_nr_e,die_area_um2,49927.6
hazelton_nr_e,die_aspect,1.40573
hazelton_nr_e,excepted_endpoints,0
hazelton_nr_e,exceptions,1
hazelton_nr_e,hold_slack_ns,0.008336
hazelton_nr_e,period_ns,0.8
hazelton_nr_e,power_mw,67.5371
hazelton_nr_e,setup_slack_ns,0.027914
hazelton_nr_e,stdcell_clock_share,0.218365
hazelton_nr_e,stdcell_power_mw,30.2031
hazelton_nr_e,synth_cells,59646
hazelton_nr_e,timed_endpoints,97378
hazelton_nr_e,wire_length_um,509130
hazelton_nr_e_1125,bench_cycles_per_kpixel,1259
hazelton_nr_e_1125,bench_flush_cycles,17895
hazelton_nr_e_1125,bench_half_end_ns,33786
hazelton_nr_e_1125,bench_half_start_ns,26357
hazelton_nr_e_1125,bench_idle_end_ns,20824
hazelton_nr_e_1125,bench_idle_start_ns,18153
hazelton_nr_e_1125,bench_quarter_end_ns,42168
hazelton_nr_e_1125,bench_quarter_start_ns,32898
hazelton_nr_e_1125,bench_workload_end_ns,25349
hazelton_nr_e_1125,bench_workload_start_ns,16028
hazelton_nr_e_1125,cell_area_um2,12554.1
hazelton_nr_e_1125,core_area_um2,47987.6
hazelton_nr_e_1125,die_area_um2,49927.6
hazelton_nr_e_1125,die_aspect,1.40573
hazelton_nr_e_1125,excepted_endpoints,0
hazelton_nr_e_1125,exceptions,1
hazelton_nr_e_1125,hold_slack_ns,0.008336
hazelton_nr_e_1125,period_ns,0.889
hazelton_nr_e_1125,power_mw,60.8245
hazelton_nr_e_1125,setup_slack_ns,0.109121
hazelton_nr_e_1125,stdcell_clock_share,0.218349
hazelton_nr_e_1125,stdcell_power_mw,27.1579
hazelton_nr_e_1125,synth_cells,59646
hazelton_nr_e_1125,timed_endpoints,97378
hazelton_nr_e_1125,wire_length_um,509130
hazelton_nr_eco1,bench_cycles_per_kpixel,1268
hazelton_nr_eco1,bench_flush_cycles,8919
hazelton_nr_eco1,bench_half_end_ns,20538
hazelton_nr_eco1,bench_half_start_ns,13200
hazelton_nr_eco1,bench_idle_end_ns,3568
hazelton_nr_eco1,bench_idle_start_ns,897
hazelton_nr_eco1,bench_quarter_end_ns,25592
hazelton_nr_eco1,bench_quarter_start_ns,16451
hazelton_nr_eco1,bench_workload_end_ns,17282
hazelton_nr_eco1,bench_workload_start_ns,8039
hazelton_nr_eco1,cell_area_um2,10655.9
hazelton_nr_eco1,core_area_um2,31775.3
hazelton_nr_eco1,die_area_um2,33367.7
hazelton_nr_eco1,excepted_endpoints,0
hazelton_nr_eco1,exceptions,1
hazelton_nr_eco1,hold_slack_ns,0.004363
hazelton_nr_eco1,period_ns,0.889
hazelton_nr_eco1,power_mw,75.3295
hazelton_nr_eco1,setup_slack_ns,0.023804
hazelton_nr_eco1,synth_cells,57072
hazelton_nr_eco1,timed_endpoints,73935
hazelton_nr_eco1,wire_length_um,398373
hazelton_nr_eco2,bench_cycles_per_kpixel,1268
hazelton_nr_eco2,bench_flush_cycles,8919
hazelton_nr_eco2,bench_half_end_ns,20538
hazelton_nr_eco2,bench_half_start_ns,13200
hazelton_nr_eco2,bench_idle_end_ns,3568
hazelton_nr_eco2,bench_idle_start_ns,897
hazelton_nr_eco2,bench_quarter_end_ns,25592
hazelton_nr_eco2,bench_quarter_start_ns,16451
hazelton_nr_eco2,bench_workload_end_ns,17282
hazelton_nr_eco2,bench_workload_start_ns,8039
hazelton_nr_eco2,cell_area_um2,10825.7
hazelton_nr_eco2,core_area_um2,31775.3
hazelton_nr_eco2,die_area_um2,33367.7
hazelton_nr_eco2,excepted_endpoints,0
hazelton_nr_eco2,exceptions,1
hazelton_nr_eco2,hold_slack_ns,0.003282
hazelton_nr_eco2,period_ns,0.889
hazelton_nr_eco2,power_mw,75.3646
hazelton_nr_eco2,setup_slack_ns,0.023913
hazelton_nr_eco2,synth_cells,57168
hazelton_nr_eco2,timed_endpoints,73940
hazelton_nr_eco2,wire_length_um,399875
hazelton_nr_spares,bench_cycles_per_kpixel,1268
hazelton_nr_spares,bench_flush_cycles,8919
hazelton_nr_spares,bench_half_end_ns,20538
hazelton_nr_spares,bench_half_start_ns,13200
hazelton_nr_spares,bench_idle_end_ns,3568
hazelton_nr_spares,bench_idle_start_ns,897
hazelton_nr_spares,bench_quarter_end_ns,25592
hazelton_nr_spares,bench_quarter_start_ns,16451
hazelton_nr_spares,bench_workload_end_ns,17282
hazelton_nr_spares,bench_workload_start_ns,8039
hazelton_nr_spares,cell_area_um2,10825.7
hazelton_nr_spares,core_area_um2,31775.3
hazelton_nr_spares,die_area_um2,33367.7
hazelton_nr_spares,excepted_endpoints,0
hazelton_nr_spares,exceptions,1
hazelton_nr_spares,hold_slack_ns,0.004502
hazelton_nr_spares,period_ns,0.889
hazelton_nr_spares,power_mw,75.348
hazelton_nr_spares,setup_slack_ns,0.023992
hazelton_nr_spares,synth_cells,57072
hazelton_nr_spares,timed_endpoints,73935
hazelton_nr_spares,wire_length_um,399277
