name,figure,value
fe_slice,bench_absorbed_stall_cycles,341
fe_slice,bench_flush_cycles,945
fe_slice,bench_flush_stalls,0
fe_slice,bench_hot_flush_cycles,1180
fe_slice,bench_hot_flush_stalls,0
fe_slice,bench_latency_cycles,12
fe_slice,bench_latency_far_cycles,12
fe_slice,bench_latency_near_cycles,11
fe_slice,bench_mbist_cycles,5127
fe_slice,cell_area_um2,739315
fe_slice,core_area_um2,1.32249e+06
fe_slice,die_area_um2,1.34578e+06
fe_slice,excepted_endpoints,0
fe_slice,exceptions,4
fe_slice,hold_slack_ns,0.041897
fe_slice,period_ns,6.4
fe_slice,power_mw,29.0302
fe_slice,setup_slack_ns,0.201767
fe_slice,synth_cells,22597
fe_slice,timed_endpoints,64100
fe_slice,wire_length_um,2.68582e+06
fe_slice_eco,bench_absorbed_stall_cycles,341
fe_slice_eco,bench_flush_cycles,945
fe_slice_eco,bench_flush_stalls,0
fe_slice_eco,bench_hot_flush_cycles,1180
fe_slice_eco,bench_hot_flush_stalls,0
fe_slice_eco,bench_latency_cycles,12
fe_slice_eco,bench_latency_far_cycles,12
fe_slice_eco,bench_latency_near_cycles,11
fe_slice_eco,bench_mbist_cycles,5127
fe_slice_eco,cell_area_um2,740482
fe_slice_eco,core_area_um2,1.32249e+06
fe_slice_eco,die_area_um2,1.34578e+06
fe_slice_eco,excepted_endpoints,0
fe_slice_eco,exceptions,4
fe_slice_eco,hold_slack_ns,0.041983
fe_slice_eco,period_ns,6.4
fe_slice_eco,power_mw,28.4647
fe_slice_eco,setup_slack_ns,0.196382
fe_slice_eco,synth_cells,22542
fe_slice_eco,timed_endpoints,63941
fe_slice_eco,wire_length_um,2.66704e+06
maduraite_fe,bench_absorbed_stall_cycles,341
maduraite_fe,bench_flush_cycles,945
maduraite_fe,bench_flush_stalls,0
maduraite_fe,bench_hot_flush_cycles,1180
maduraite_fe,bench_hot_flush_stalls,0
maduraite_fe,bench_latency_cycles,12
maduraite_fe,bench_latency_far_cycles,12
maduraite_fe,bench_latency_near_cycles,11
maduraite_fe,bench_mbist_cycles,5127
maduraite_fe,cell_area_um2,857944
maduraite_fe,core_area_um2,6.92343e+06
maduraite_fe,die_area_um2,6.95195e+06
maduraite_fe,excepted_endpoints,16616
maduraite_fe,exceptions,13
maduraite_fe,hold_slack_ns,0.065775
maduraite_fe,max_delays_ns,46.4
maduraite_fe,period_ns,6.4
maduraite_fe,power_mw,163.989
maduraite_fe,setup_slack_ns,0.221874
maduraite_fe,synth_cells,21716
maduraite_fe,timed_endpoints,82072
maduraite_fe,wire_length_um,3.91134e+06
maduraite_fe_eco,bench_absorbed_stall_cycles,341
maduraite_fe_eco,bench_flush_cycles,945
maduraite_fe_eco,bench_flush_stalls,0
maduraite_fe_eco,bench_hot_flush_cycles,1180
maduraite_fe_eco,bench_hot_flush_stalls,0
maduraite_fe_eco,bench_latency_cycles,12
maduraite_fe_eco,bench_latency_far_cycles,12
maduraite_fe_eco,bench_latency_near_cycles,11
maduraite_fe_eco,bench_mbist_cycles,5127
maduraite_fe_eco,cell_area_um2,858313
maduraite_fe_eco,core_area_um2,6.92343e+06
maduraite_fe_eco,die_area_um2,6.95195e+06
maduraite_fe_eco,excepted_endpoints,16672
maduraite_fe_eco,exceptions,13
maduraite_fe_eco,hold_slack_ns,0.074655
maduraite_fe_eco,max_delays_ns,46.4
maduraite_fe_eco,period_ns,6.4
maduraite_fe_eco,power_mw,162.782
maduraite_fe_eco,setup_slack_ns,0.186149
maduraite_fe_eco,synth_cells,21694
maduraite_fe_eco,timed_endpoints,82144
maduraite_fe_eco,wire_length_um,3.94244e+06
