name,figure,value
sdfec,bench_chain_cycles,2
sdfec,bench_codeword_cycles,517
sdfec,bench_iteration_cycles,151
sdfec,bench_swap_cycles,20
sdfec,bench_workload_from_ns,203
sdfec,bench_workload_to_ns,13787
sdfec,cell_area_um2,7086.1
sdfec,core_area_um2,20431.6
sdfec,die_area_um2,21347.9
sdfec,excepted_endpoints,8
sdfec,exceptions,4
sdfec,hold_slack_ns,0.011868
sdfec,max_delays_ns,0.5
sdfec,period_ns,1
sdfec,power_mw,110.841
sdfec,setup_slack_ns,0.042466
sdfec,synth_cells,37994
sdfec,timed_endpoints,37884
sdfec,wire_length_um,498306
