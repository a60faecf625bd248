name,figure,value
orw_engine,bench_cycles,89276
orw_engine,bench_descent_end_ns,1.11931e+06
orw_engine,bench_descent_start_ns,2668
orw_engine,bench_latency_cycles,22
orw_engine,bench_passthrough_cycles,2
orw_engine,bench_resident_cells_per_cycle,1
orw_engine,bench_sustained_cells_per_cycle,0.8258
orw_engine,cell_area_um2,461005
orw_engine,core_area_um2,5.46426e+06
orw_engine,die_area_um2,5.56305e+06
orw_engine,excepted_endpoints,5652
orw_engine,exceptions,11
orw_engine,hold_slack_ns,0.058353
orw_engine,max_delays_ns,52.5
orw_engine,period_ns,12.5
orw_engine,power_mw,118.23
orw_engine,setup_slack_ns,1.57685
orw_engine,synth_cells,34706
orw_engine,timed_endpoints,37308
orw_engine,wire_length_um,3.13546e+06
orw_engine_90,bench_cycles,89276
orw_engine_90,bench_descent_end_ns,1.11931e+06
orw_engine_90,bench_descent_start_ns,2668
orw_engine_90,bench_latency_cycles,22
orw_engine_90,bench_passthrough_cycles,2
orw_engine_90,bench_resident_cells_per_cycle,1
orw_engine_90,bench_sustained_cells_per_cycle,0.8258
orw_engine_90,cell_area_um2,461005
orw_engine_90,core_area_um2,5.46426e+06
orw_engine_90,die_area_um2,5.56305e+06
orw_engine_90,excepted_endpoints,5652
orw_engine_90,exceptions,11
orw_engine_90,hold_slack_ns,0.058353
orw_engine_90,max_delays_ns,51.111
orw_engine_90,period_ns,11.111
orw_engine_90,power_mw,126.568
orw_engine_90,setup_slack_ns,0.407606
orw_engine_90,synth_cells,34706
orw_engine_90,timed_endpoints,37308
orw_engine_90,wire_length_um,3.13546e+06
orw_engine_compact,bench_cycles,89276
orw_engine_compact,bench_descent_end_ns,1.11931e+06
orw_engine_compact,bench_descent_start_ns,2668
orw_engine_compact,bench_latency_cycles,22
orw_engine_compact,bench_passthrough_cycles,2
orw_engine_compact,bench_resident_cells_per_cycle,1
orw_engine_compact,bench_sustained_cells_per_cycle,0.8258
orw_engine_compact,cell_area_um2,469978
orw_engine_compact,core_area_um2,4.35751e+06
orw_engine_compact,die_area_um2,4.44559e+06
orw_engine_compact,excepted_endpoints,5652
orw_engine_compact,exceptions,11
orw_engine_compact,hold_slack_ns,0.089367
orw_engine_compact,max_delays_ns,52.5
orw_engine_compact,period_ns,12.5
orw_engine_compact,power_mw,119.359
orw_engine_compact,setup_slack_ns,1.33058
orw_engine_compact,synth_cells,34706
orw_engine_compact,timed_endpoints,37308
orw_engine_compact,wire_length_um,3.23947e+06
orw_engine_compact_90,bench_cycles,89276
orw_engine_compact_90,bench_descent_end_ns,1.11931e+06
orw_engine_compact_90,bench_descent_start_ns,2668
orw_engine_compact_90,bench_latency_cycles,22
orw_engine_compact_90,bench_passthrough_cycles,2
orw_engine_compact_90,bench_resident_cells_per_cycle,1
orw_engine_compact_90,bench_sustained_cells_per_cycle,0.8258
orw_engine_compact_90,cell_area_um2,469978
orw_engine_compact_90,core_area_um2,4.35751e+06
orw_engine_compact_90,die_area_um2,4.44559e+06
orw_engine_compact_90,excepted_endpoints,5652
orw_engine_compact_90,exceptions,11
orw_engine_compact_90,hold_slack_ns,0.089367
orw_engine_compact_90,max_delays_ns,51.111
orw_engine_compact_90,period_ns,11.111
orw_engine_compact_90,power_mw,127.844
orw_engine_compact_90,setup_slack_ns,0.222648
orw_engine_compact_90,synth_cells,34706
orw_engine_compact_90,timed_endpoints,37308
orw_engine_compact_90,wire_length_um,3.23947e+06
orw_engine_eco1,bench_cycles,90101
orw_engine_eco1,bench_descent_end_ns,1.12963e+06
orw_engine_eco1,bench_descent_start_ns,2668
orw_engine_eco1,bench_latency_cycles,22
orw_engine_eco1,bench_passthrough_cycles,2
orw_engine_eco1,bench_resident_cells_per_cycle,1
orw_engine_eco1,bench_sustained_cells_per_cycle,0.8183
orw_engine_eco1,cell_area_um2,436710
orw_engine_eco1,core_area_um2,5.46426e+06
orw_engine_eco1,die_area_um2,5.56305e+06
orw_engine_eco1,excepted_endpoints,16888
orw_engine_eco1,exceptions,11
orw_engine_eco1,hold_slack_ns,0.126486
orw_engine_eco1,max_delays_ns,52.5
orw_engine_eco1,period_ns,12.5
orw_engine_eco1,power_mw,135.21
orw_engine_eco1,setup_slack_ns,0.704061
orw_engine_eco1,synth_cells,30800
orw_engine_eco1,timed_endpoints,34862
orw_engine_eco1,wire_length_um,2.77981e+06
orw_engine_wide,bench_cycles,78305
orw_engine_wide,bench_descent_end_ns,982148
orw_engine_wide,bench_descent_start_ns,2668
orw_engine_wide,bench_latency_cycles,22
orw_engine_wide,bench_passthrough_cycles,2
orw_engine_wide,bench_resident_cells_per_cycle,1
orw_engine_wide,bench_sustained_cells_per_cycle,0.9415
orw_engine_wide,cell_area_um2,461113
orw_engine_wide,core_area_um2,5.28327e+06
orw_engine_wide,die_area_um2,5.38033e+06
orw_engine_wide,excepted_endpoints,5554
orw_engine_wide,exceptions,11
orw_engine_wide,hold_slack_ns,0.074237
orw_engine_wide,max_delays_ns,52.5
orw_engine_wide,period_ns,12.5
orw_engine_wide,power_mw,109.87
orw_engine_wide,setup_slack_ns,1.59121
orw_engine_wide,synth_cells,33520
orw_engine_wide,timed_endpoints,37058
orw_engine_wide,wire_length_um,3.30662e+06
orw_engine_wide_90,bench_cycles,78305
orw_engine_wide_90,bench_descent_end_ns,982148
orw_engine_wide_90,bench_descent_start_ns,2668
orw_engine_wide_90,bench_latency_cycles,22
orw_engine_wide_90,bench_passthrough_cycles,2
orw_engine_wide_90,bench_resident_cells_per_cycle,1
orw_engine_wide_90,bench_sustained_cells_per_cycle,0.9415
orw_engine_wide_90,cell_area_um2,461113
orw_engine_wide_90,core_area_um2,5.28327e+06
orw_engine_wide_90,die_area_um2,5.38033e+06
orw_engine_wide_90,excepted_endpoints,5554
orw_engine_wide_90,exceptions,11
orw_engine_wide_90,hold_slack_ns,0.074237
orw_engine_wide_90,max_delays_ns,51.111
orw_engine_wide_90,period_ns,11.111
orw_engine_wide_90,power_mw,117.169
orw_engine_wide_90,setup_slack_ns,0.202207
orw_engine_wide_90,synth_cells,33520
orw_engine_wide_90,timed_endpoints,37058
orw_engine_wide_90,wire_length_um,3.30662e+06
