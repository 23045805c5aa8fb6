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
