name,figure,value
spmm_part,bench_bundles_per_cycle_three_sources,1
spmm_part,bench_bundles_per_cycle_two_sources,1
spmm_part,bench_cycles,44694
spmm_part,bench_macs_per_cycle,64
spmm_part,bench_macs_per_cycle_random,34.956
spmm_part,bench_macs_per_cycle_rows5,64
spmm_part,bench_macs_per_cycle_rows8,64
spmm_part,bench_macs_per_cycle_vector,42.508
spmm_part,bench_middle_end_ns,34846.2
spmm_part,bench_middle_start_ns,31123
spmm_part,cell_area_um2,3260.32
spmm_part,core_area_um2,13970
spmm_part,die_area_um2,17360.7
spmm_part,excepted_endpoints,0
spmm_part,exceptions,1
spmm_part,hold_slack_ns,0.008734
spmm_part,period_ns,0.909
spmm_part,power_mw,107.901
spmm_part,setup_slack_ns,0.045504
spmm_part,synth_cells,17366
spmm_part,timed_endpoints,21830
spmm_part,wire_length_um,223108
spmm_tile,bench_bundles_per_cycle_three_sources,1
spmm_tile,bench_bundles_per_cycle_two_sources,1
spmm_tile,bench_cycles,44694
spmm_tile,bench_macs_per_cycle,64
spmm_tile,bench_macs_per_cycle_random,34.956
spmm_tile,bench_macs_per_cycle_rows5,64
spmm_tile,bench_macs_per_cycle_rows8,64
spmm_tile,bench_macs_per_cycle_vector,42.508
spmm_tile,bench_middle_end_ns,34846.2
spmm_tile,bench_middle_start_ns,31123
spmm_tile,cell_area_um2,4701.01
spmm_tile,core_area_um2,106380
spmm_tile,die_area_um2,107794
spmm_tile,excepted_endpoints,16051
spmm_tile,exceptions,9
spmm_tile,hold_slack_ns,0.007253
spmm_tile,max_delays_ns,10.909
spmm_tile,period_ns,0.909
spmm_tile,power_mw,468.008
spmm_tile,setup_slack_ns,0.04543
spmm_tile,synth_cells,19659
spmm_tile,timed_endpoints,29391
spmm_tile,wire_length_um,888300
spmm_tile_eco,bench_bundles_per_cycle_three_sources,1
spmm_tile_eco,bench_bundles_per_cycle_two_sources,1
spmm_tile_eco,bench_cycles,44694
spmm_tile_eco,bench_macs_per_cycle,64
spmm_tile_eco,bench_macs_per_cycle_random,34.956
spmm_tile_eco,bench_macs_per_cycle_rows5,64
spmm_tile_eco,bench_macs_per_cycle_rows8,64
spmm_tile_eco,bench_macs_per_cycle_vector,42.508
spmm_tile_eco,bench_middle_end_ns,34846.2
spmm_tile_eco,bench_middle_start_ns,31123
spmm_tile_eco,cell_area_um2,4701.39
spmm_tile_eco,core_area_um2,106380
spmm_tile_eco,die_area_um2,107794
spmm_tile_eco,excepted_endpoints,16051
spmm_tile_eco,exceptions,9
spmm_tile_eco,hold_slack_ns,0.007253
spmm_tile_eco,max_delays_ns,10.909
spmm_tile_eco,period_ns,0.909
spmm_tile_eco,power_mw,468.008
spmm_tile_eco,setup_slack_ns,0.04543
spmm_tile_eco,synth_cells,19670
spmm_tile_eco,timed_endpoints,29391
spmm_tile_eco,wire_length_um,888338
