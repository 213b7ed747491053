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
sdfec_1200,bench_chain_cycles,2
sdfec_1200,bench_codeword_cycles,517
sdfec_1200,bench_iteration_cycles,151
sdfec_1200,bench_swap_cycles,20
sdfec_1200,bench_workload_from_ns,169
sdfec_1200,bench_workload_to_ns,11498
sdfec_1200,cell_area_um2,7088.58
sdfec_1200,core_area_um2,20431.6
sdfec_1200,die_area_um2,21347.9
sdfec_1200,excepted_endpoints,8
sdfec_1200,exceptions,4
sdfec_1200,hold_slack_ns,0.010567
sdfec_1200,max_delays_ns,0.5
sdfec_1200,period_ns,0.833
sdfec_1200,power_mw,126.963
sdfec_1200,setup_slack_ns,0.02675
sdfec_1200,synth_cells,37904
sdfec_1200,timed_endpoints,38060
sdfec_1200,wire_length_um,505480
sdfec_1200_compact,bench_chain_cycles,2
sdfec_1200_compact,bench_codeword_cycles,517
sdfec_1200_compact,bench_iteration_cycles,151
sdfec_1200_compact,bench_swap_cycles,20
sdfec_1200_compact,bench_workload_from_ns,169
sdfec_1200_compact,bench_workload_to_ns,11498
sdfec_1200_compact,cell_area_um2,7275.74
sdfec_1200_compact,core_area_um2,17035
sdfec_1200_compact,die_area_um2,17859.9
sdfec_1200_compact,excepted_endpoints,8
sdfec_1200_compact,exceptions,4
sdfec_1200_compact,hold_slack_ns,0.005449
sdfec_1200_compact,max_delays_ns,0.5
sdfec_1200_compact,period_ns,0.833
sdfec_1200_compact,power_mw,109.215
sdfec_1200_compact,setup_slack_ns,0.026121
sdfec_1200_compact,synth_cells,37886
sdfec_1200_compact,timed_endpoints,38428
sdfec_1200_compact,wire_length_um,510641
sdfec_1200_eco,bench_chain_cycles,2
sdfec_1200_eco,bench_codeword_cycles,517
sdfec_1200_eco,bench_iteration_cycles,151
sdfec_1200_eco,bench_swap_cycles,20
sdfec_1200_eco,bench_workload_from_ns,169
sdfec_1200_eco,bench_workload_to_ns,11498
sdfec_1200_eco,cell_area_um2,7331.35
sdfec_1200_eco,core_area_um2,20431.6
sdfec_1200_eco,die_area_um2,21347.9
sdfec_1200_eco,excepted_endpoints,8
sdfec_1200_eco,exceptions,4
sdfec_1200_eco,hold_slack_ns,0.012065
sdfec_1200_eco,max_delays_ns,0.5
sdfec_1200_eco,period_ns,0.833
sdfec_1200_eco,power_mw,127.241
sdfec_1200_eco,setup_slack_ns,0.025312
sdfec_1200_eco,synth_cells,37945
sdfec_1200_eco,timed_endpoints,38336
sdfec_1200_eco,wire_length_um,515099
sdfec_1200_lp,bench_chain_cycles,2
sdfec_1200_lp,bench_codeword_cycles,517
sdfec_1200_lp,bench_iteration_cycles,151
sdfec_1200_lp,bench_swap_cycles,20
sdfec_1200_lp,bench_workload_from_ns,169
sdfec_1200_lp,bench_workload_to_ns,11498
sdfec_1200_lp,cell_area_um2,7517.75
sdfec_1200_lp,core_area_um2,20431.6
sdfec_1200_lp,die_area_um2,21347.9
sdfec_1200_lp,excepted_endpoints,8
sdfec_1200_lp,exceptions,4
sdfec_1200_lp,hold_slack_ns,0.007324
sdfec_1200_lp,max_delays_ns,0.5
sdfec_1200_lp,period_ns,0.833
sdfec_1200_lp,power_mw,109.803
sdfec_1200_lp,setup_slack_ns,0.011031
sdfec_1200_lp,synth_cells,37886
sdfec_1200_lp,timed_endpoints,38430
sdfec_1200_lp,wire_length_um,519357
sdfec_1200_lp_mend,bench_chain_cycles,2
sdfec_1200_lp_mend,bench_codeword_cycles,517
sdfec_1200_lp_mend,bench_iteration_cycles,151
sdfec_1200_lp_mend,bench_swap_cycles,20
sdfec_1200_lp_mend,bench_workload_from_ns,169
sdfec_1200_lp_mend,bench_workload_to_ns,11498
sdfec_1200_lp_mend,cell_area_um2,7338.1
sdfec_1200_lp_mend,core_area_um2,20431.6
sdfec_1200_lp_mend,die_area_um2,21347.9
sdfec_1200_lp_mend,excepted_endpoints,8
sdfec_1200_lp_mend,exceptions,4
sdfec_1200_lp_mend,hold_slack_ns,0.006991
sdfec_1200_lp_mend,max_delays_ns,0.5
sdfec_1200_lp_mend,period_ns,0.833
sdfec_1200_lp_mend,power_mw,108.876
sdfec_1200_lp_mend,setup_slack_ns,0.032641
sdfec_1200_lp_mend,synth_cells,37882
sdfec_1200_lp_mend,timed_endpoints,38442
sdfec_1200_lp_mend,wire_length_um,513427
sdfec_1200_mend,bench_chain_cycles,2
sdfec_1200_mend,bench_codeword_cycles,517
sdfec_1200_mend,bench_iteration_cycles,151
sdfec_1200_mend,bench_swap_cycles,20
sdfec_1200_mend,bench_workload_from_ns,169
sdfec_1200_mend,bench_workload_to_ns,11498
sdfec_1200_mend,cell_area_um2,7269.3
sdfec_1200_mend,core_area_um2,17035
sdfec_1200_mend,die_area_um2,17859.9
sdfec_1200_mend,excepted_endpoints,8
sdfec_1200_mend,exceptions,4
sdfec_1200_mend,hold_slack_ns,0.007568
sdfec_1200_mend,max_delays_ns,0.5
sdfec_1200_mend,period_ns,0.833
sdfec_1200_mend,power_mw,108.835
sdfec_1200_mend,setup_slack_ns,0.019336
sdfec_1200_mend,synth_cells,37882
sdfec_1200_mend,timed_endpoints,38450
sdfec_1200_mend,wire_length_um,507474
sdfec_1200_spare,bench_chain_cycles,2
sdfec_1200_spare,bench_codeword_cycles,517
sdfec_1200_spare,bench_iteration_cycles,151
sdfec_1200_spare,bench_swap_cycles,20
sdfec_1200_spare,bench_workload_from_ns,169
sdfec_1200_spare,bench_workload_to_ns,11498
sdfec_1200_spare,cell_area_um2,7331.35
sdfec_1200_spare,core_area_um2,20431.6
sdfec_1200_spare,die_area_um2,21347.9
sdfec_1200_spare,excepted_endpoints,8
sdfec_1200_spare,exceptions,4
sdfec_1200_spare,hold_slack_ns,0.012065
sdfec_1200_spare,max_delays_ns,0.5
sdfec_1200_spare,period_ns,0.833
sdfec_1200_spare,power_mw,127.236
sdfec_1200_spare,setup_slack_ns,0.02862
sdfec_1200_spare,synth_cells,37904
sdfec_1200_spare,timed_endpoints,38332
sdfec_1200_spare,wire_length_um,513924
sdfec_eco,bench_chain_cycles,2
sdfec_eco,bench_codeword_cycles,517
sdfec_eco,bench_iteration_cycles,151
sdfec_eco,bench_swap_cycles,20
sdfec_eco,bench_workload_from_ns,203
sdfec_eco,bench_workload_to_ns,13787
sdfec_eco,cell_area_um2,7114.43
sdfec_eco,core_area_um2,20431.6
sdfec_eco,die_area_um2,21347.9
sdfec_eco,excepted_endpoints,8
sdfec_eco,exceptions,4
sdfec_eco,hold_slack_ns,0.012514
sdfec_eco,max_delays_ns,0.5
sdfec_eco,period_ns,1
sdfec_eco,power_mw,110.925
sdfec_eco,setup_slack_ns,0.043069
sdfec_eco,synth_cells,38224
sdfec_eco,timed_endpoints,38012
sdfec_eco,wire_length_um,506861
sdfec_mend,bench_chain_cycles,2
sdfec_mend,bench_codeword_cycles,517
sdfec_mend,bench_iteration_cycles,151
sdfec_mend,bench_swap_cycles,20
sdfec_mend,bench_workload_from_ns,203
sdfec_mend,bench_workload_to_ns,13787
sdfec_mend,cell_area_um2,7151.81
sdfec_mend,core_area_um2,20431.6
sdfec_mend,die_area_um2,21347.9
sdfec_mend,excepted_endpoints,8
sdfec_mend,exceptions,4
sdfec_mend,hold_slack_ns,0.010687
sdfec_mend,max_delays_ns,0.5
sdfec_mend,period_ns,1
sdfec_mend,power_mw,110.862
sdfec_mend,setup_slack_ns,0.061438
sdfec_mend,synth_cells,38157
sdfec_mend,timed_endpoints,38028
sdfec_mend,wire_length_um,507130
