name,figure,value
tgm,bench_cycles,96981
tgm,bench_intake_cycles,18480
tgm,bench_intake_points,18480
tgm,bench_solver_macs,1
tgm,bench_sweep_cycles,25697
tgm,bench_workload_from_ns,574
tgm,bench_workload_to_ns,835547
tgm,cell_area_um2,600864
tgm,core_area_um2,2.78366e+06
tgm,die_area_um2,2.85857e+06
tgm,excepted_endpoints,2230
tgm,exceptions,28
tgm,hold_slack_ns,0.023287
tgm,intake_points_per_cycle,1
tgm,max_delays_ns,68.62
tgm,period_ns,8.62
tgm,power_mw,40.6064
tgm,setup_slack_ns,0.687965
tgm,sweep_cycles_ratio,1.04561
tgm,synth_cells,29928
tgm,timed_endpoints,21513
tgm,wire_length_um,1.793e+06
