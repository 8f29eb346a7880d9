name,figure,value
fe_slice,bench_flush_cycles,945
fe_slice,bench_flush_stalls,0
fe_slice,bench_hot_flush_cycles,1180
fe_slice,bench_hot_flush_stalls,0
fe_slice,bench_latency_cycles,11
fe_slice,bench_mbist_cycles,5127
fe_slice,cell_area_um2,527399
fe_slice,core_area_um2,1.04606e+06
fe_slice,die_area_um2,1.06658e+06
fe_slice,excepted_endpoints,0
fe_slice,exceptions,4
fe_slice,hold_slack_ns,0.035194
fe_slice,period_ns,6.4
fe_slice,power_mw,25.8531
fe_slice,setup_slack_ns,0.101094
fe_slice,synth_cells,15796
fe_slice,timed_endpoints,45695
fe_slice,wire_length_um,1.99743e+06
maduraite_fe,bench_flush_cycles,945
maduraite_fe,bench_flush_stalls,0
maduraite_fe,bench_hot_flush_cycles,1180
maduraite_fe,bench_hot_flush_stalls,0
maduraite_fe,bench_latency_cycles,11
maduraite_fe,bench_mbist_cycles,5127
maduraite_fe,cell_area_um2,719869
maduraite_fe,core_area_um2,5.6305e+06
maduraite_fe,die_area_um2,5.65623e+06
maduraite_fe,excepted_endpoints,13896
maduraite_fe,exceptions,13
maduraite_fe,hold_slack_ns,0.055799
maduraite_fe,max_delays_ns,46.4
maduraite_fe,period_ns,6.4
maduraite_fe,power_mw,148.542
maduraite_fe,setup_slack_ns,0.054227
maduraite_fe,synth_cells,19023
maduraite_fe,timed_endpoints,69451
maduraite_fe,wire_length_um,3.32479e+06
