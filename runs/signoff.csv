name,figure,value
hazelton_nr,bench_cycles_per_kpixel,1268
hazelton_nr,bench_flush_cycles,8918
hazelton_nr,bench_half_end_ns,20547
hazelton_nr,bench_half_start_ns,13205
hazelton_nr,bench_idle_end_ns,3567
hazelton_nr,bench_idle_start_ns,896
hazelton_nr,bench_quarter_end_ns,25592
hazelton_nr,bench_quarter_start_ns,16451
hazelton_nr,bench_workload_end_ns,17282
hazelton_nr,bench_workload_start_ns,8039
hazelton_nr,cell_area_um2,10566.2
hazelton_nr,core_area_um2,31775.3
hazelton_nr,die_area_um2,33367.7
hazelton_nr,excepted_endpoints,0
hazelton_nr,exceptions,1
hazelton_nr,hold_slack_ns,0.007912
hazelton_nr,period_ns,0.889
hazelton_nr,power_mw,77.9131
hazelton_nr,setup_slack_ns,0.03097
hazelton_nr,synth_cells,56543
hazelton_nr,timed_endpoints,73545
hazelton_nr,wire_length_um,409480
