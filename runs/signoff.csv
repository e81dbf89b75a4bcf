name,figure,value
vdb,adc_to_fifo_spread_cycles,0
vdb,bench_adc_to_fifo_cycles,12
vdb,bench_pixels_per_cycle,2
vdb,bench_workload_active_end_ns,2.38628e+06
vdb,bench_workload_active_start_ns,904855
vdb,cell_area_um2,838454
vdb,core_area_um2,3.51607e+06
vdb,die_area_um2,3.69161e+06
vdb,excepted_endpoints,472
vdb,exceptions,20
vdb,hold_slack_ns,0.074372
vdb,max_delays_ns,8.695
vdb,period_ns,8.695
vdb,power_mw,55.4805
vdb,setup_slack_ns,1.95472
vdb,synth_cells,42198
vdb,timed_endpoints,83346
vdb,wire_length_um,2.65682e+06
