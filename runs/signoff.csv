name,figure,value
mde_partition,bench_cycles,11302
mde_partition,bench_cycles_per_candidate,96
mde_partition,bench_drain_cycles,446
mde_partition,bench_fill_cycles,1378
mde_partition,cell_area_um2,7528.86
mde_partition,core_area_um2,18136.4
mde_partition,die_area_um2,18727.7
mde_partition,excepted_endpoints,0
mde_partition,exceptions,1
mde_partition,hold_slack_ns,0.005398
mde_partition,period_ns,0.709
mde_partition,power_mw,68.8059
mde_partition,setup_slack_ns,0.01078
mde_partition,synth_cells,42124
mde_partition,timed_endpoints,31014
mde_partition,wire_length_um,369797
mde_partition_spares,bench_cycles,11302
mde_partition_spares,bench_cycles_per_candidate,96
mde_partition_spares,bench_drain_cycles,446
mde_partition_spares,bench_fill_cycles,1378
mde_partition_spares,cell_area_um2,7613.5
mde_partition_spares,core_area_um2,18136.4
mde_partition_spares,die_area_um2,18727.7
mde_partition_spares,excepted_endpoints,0
mde_partition_spares,exceptions,1
mde_partition_spares,hold_slack_ns,0.0058
mde_partition_spares,period_ns,0.709
mde_partition_spares,power_mw,68.8101
mde_partition_spares,setup_slack_ns,0.009941
mde_partition_spares,synth_cells,42124
mde_partition_spares,timed_endpoints,31014
mde_partition_spares,wire_length_um,370862
mde_top,bench_cycles,11302
mde_top,bench_cycles_per_candidate,96
mde_top,bench_drain_cycles,446
mde_top,bench_fill_cycles,1378
mde_top,cell_area_um2,5632.74
mde_top,core_area_um2,104876
mde_top,die_area_um2,105879
mde_top,excepted_endpoints,1818
mde_top,exceptions,8
mde_top,hold_slack_ns,0.010477
mde_top,max_delays_ns,15.709
mde_top,period_ns,0.709
mde_top,power_mw,327.503
mde_top,setup_slack_ns,0.012294
mde_top,synth_cells,20391
mde_top,timed_endpoints,37528
mde_top,wire_length_um,399861
mde_top_eco,bench_cycles,11584
mde_top_eco,bench_cycles_per_candidate,96
mde_top_eco,bench_drain_cycles,446
mde_top_eco,bench_fill_cycles,1378
mde_top_eco,cell_area_um2,5587.17
mde_top_eco,core_area_um2,104876
mde_top_eco,die_area_um2,105879
mde_top_eco,excepted_endpoints,1600
mde_top_eco,exceptions,7
mde_top_eco,hold_slack_ns,0.010007
mde_top_eco,max_delays_ns,0.709
mde_top_eco,period_ns,0.709
mde_top_eco,power_mw,323.821
mde_top_eco,setup_slack_ns,0.011963
mde_top_eco,synth_cells,20662
mde_top_eco,timed_endpoints,37506
mde_top_eco,wire_length_um,407320
mde_top_metal,bench_cycles,11584
mde_top_metal,bench_cycles_per_candidate,96
mde_top_metal,bench_drain_cycles,446
mde_top_metal,bench_fill_cycles,1378
mde_top_metal,cell_area_um2,5660
mde_top_metal,core_area_um2,104876
mde_top_metal,die_area_um2,105879
mde_top_metal,excepted_endpoints,1604
mde_top_metal,exceptions,7
mde_top_metal,hold_slack_ns,0.010012
mde_top_metal,max_delays_ns,0.709
mde_top_metal,period_ns,0.709
mde_top_metal,power_mw,323.844
mde_top_metal,setup_slack_ns,0.013774
mde_top_metal,synth_cells,20590
mde_top_metal,timed_endpoints,37514
mde_top_metal,wire_length_um,408415
mde_top_spares,bench_cycles,11302
mde_top_spares,bench_cycles_per_candidate,96
mde_top_spares,bench_drain_cycles,446
mde_top_spares,bench_fill_cycles,1378
mde_top_spares,cell_area_um2,5705.56
mde_top_spares,core_area_um2,104876
mde_top_spares,die_area_um2,105879
mde_top_spares,excepted_endpoints,1818
mde_top_spares,exceptions,8
mde_top_spares,hold_slack_ns,0.010371
mde_top_spares,max_delays_ns,15.709
mde_top_spares,period_ns,0.709
mde_top_spares,power_mw,327.521
mde_top_spares,setup_slack_ns,0.012451
mde_top_spares,synth_cells,20391
mde_top_spares,timed_endpoints,37528
mde_top_spares,wire_length_um,400689
