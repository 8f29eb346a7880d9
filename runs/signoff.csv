name,figure,value
fe_slice,bench_absorbed_stall_cycles,221
fe_slice,bench_flush_cycles,945
fe_slice,bench_flush_stalls,0
fe_slice,bench_hot_flush_cycles,1180
fe_slice,bench_hot_flush_stalls,0
fe_slice,bench_latency_cycles,11
fe_slice,bench_mbist_cycles,5127
fe_slice,cell_area_um2,579020
fe_slice,core_area_um2,1.12017e+06
fe_slice,die_area_um2,1.14153e+06
fe_slice,excepted_endpoints,0
fe_slice,exceptions,4
fe_slice,hold_slack_ns,0.01787
fe_slice,period_ns,6.4
fe_slice,power_mw,27.1631
fe_slice,setup_slack_ns,0.034119
fe_slice,synth_cells,17883
fe_slice,timed_endpoints,50378
fe_slice,wire_length_um,2.12142e+06
maduraite_fe,bench_absorbed_stall_cycles,221
maduraite_fe,bench_flush_cycles,945
maduraite_fe,bench_flush_stalls,0
maduraite_fe,bench_hot_flush_cycles,1180
maduraite_fe,bench_hot_flush_stalls,0
maduraite_fe,bench_latency_cycles,11
maduraite_fe,bench_mbist_cycles,5127
maduraite_fe,cell_area_um2,740783
maduraite_fe,core_area_um2,5.94384e+06
maduraite_fe,die_area_um2,5.97028e+06
maduraite_fe,excepted_endpoints,14072
maduraite_fe,exceptions,13
maduraite_fe,hold_slack_ns,0.030921
maduraite_fe,max_delays_ns,46.4
maduraite_fe,period_ns,6.4
maduraite_fe,power_mw,155.232
maduraite_fe,setup_slack_ns,0.000568
maduraite_fe,synth_cells,19253
maduraite_fe,timed_endpoints,70645
maduraite_fe,wire_length_um,3.60412e+06
