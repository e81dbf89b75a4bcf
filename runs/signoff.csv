name,figure,value
vdb,adc_to_fifo_spread_cycles,0
vdb,bench_adc_to_fifo_cycles,12
vdb,bench_pixels_per_cycle,2
vdb,bench_workload_active_end_ns,2.38628e+06
vdb,bench_workload_active_start_ns,904855
vdb,cell_area_um2,836239
vdb,core_area_um2,3.51607e+06
vdb,die_area_um2,3.69161e+06
vdb,excepted_endpoints,476
vdb,exceptions,20
vdb,hold_slack_ns,0.136108
vdb,max_delays_ns,8.695
vdb,period_ns,8.695
vdb,power_mw,55.0174
vdb,setup_slack_ns,1.72667
vdb,synth_cells,42159
vdb,timed_endpoints,83348
vdb,wire_length_um,2.64935e+06
