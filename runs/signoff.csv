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
maduraite_fe,bench_latency_cycles,10
maduraite_fe,bench_mbist_cycles,5126
maduraite_fe,cell_area_um2,712767
maduraite_fe,core_area_um2,7.42753e+06
maduraite_fe,die_area_um2,7.45708e+06
maduraite_fe,excepted_endpoints,14060
maduraite_fe,exceptions,13
maduraite_fe,hold_slack_ns,0.061409
maduraite_fe,max_delays_ns,46.4
maduraite_fe,period_ns,6.4
maduraite_fe,power_mw,37.8896
maduraite_fe,setup_slack_ns,-0.175488
maduraite_fe,synth_cells,20203
maduraite_fe,timed_endpoints,70076
maduraite_fe,wire_length_um,4.01286e+06
