name,figure,value
vdb,adc_to_fifo_spread_cycles,0
vdb,bench_adc_to_fifo_cycles,12
vdb,bench_pixels_per_cycle,2
vdb,bench_workload_active_end_ns,2.38509e+06
vdb,bench_workload_active_start_ns,2.23696e+06
vdb,cell_area_um2,850964
vdb,core_area_um2,3.476e+06
vdb,die_area_um2,3.65093e+06
vdb,excepted_endpoints,452
vdb,exceptions,17
vdb,hold_slack_ns,0.118531
vdb,max_delays_ns,8.695
vdb,period_ns,8.695
vdb,power_mw,74.6302
vdb,setup_slack_ns,1.84422
vdb,synth_cells,43119
vdb,timed_endpoints,90143
vdb,wire_length_um,2.6588e+06
vdb-eco,adc_to_fifo_spread_cycles,0
vdb-eco,bench_adc_to_fifo_cycles,12
vdb-eco,bench_pixels_per_cycle,2
vdb-eco,bench_workload_active_end_ns,2.38628e+06
vdb-eco,bench_workload_active_start_ns,904855
vdb-eco,cell_area_um2,823172
vdb-eco,core_area_um2,3.476e+06
vdb-eco,die_area_um2,3.65093e+06
vdb-eco,excepted_endpoints,472
vdb-eco,exceptions,20
vdb-eco,hold_slack_ns,0.119177
vdb-eco,max_delays_ns,8.695
vdb-eco,period_ns,8.695
vdb-eco,power_mw,55.2427
vdb-eco,setup_slack_ns,0.896922
vdb-eco,synth_cells,40930
vdb-eco,timed_endpoints,82722
vdb-eco,wire_length_um,2.60864e+06
