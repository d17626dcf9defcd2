name,figure,value
tgm,bench_cycles,96981
tgm,bench_intake_cycles,18480
tgm,bench_intake_points,18480
tgm,bench_solver_macs,1
tgm,bench_sweep_cycles,25697
tgm,bench_workload_from_ns,574
tgm,bench_workload_to_ns,835547
tgm,cell_area_um2,603620
tgm,core_area_um2,2.78366e+06
tgm,die_area_um2,2.85857e+06
tgm,excepted_endpoints,2228
tgm,exceptions,27
tgm,hold_slack_ns,0.030909
tgm,intake_points_per_cycle,1
tgm,max_delays_ns,68.62
tgm,period_ns,8.62
tgm,power_mw,39.0656
tgm,setup_slack_ns,1.04975
tgm,sweep_cycles_ratio,1.04561
tgm,synth_cells,29928
tgm,timed_endpoints,26189
tgm,wire_length_um,1.77841e+06
tgm-flight,bench_cycles,96981
tgm-flight,bench_intake_cycles,18480
tgm-flight,bench_intake_points,18480
tgm-flight,bench_solver_macs,1
tgm-flight,bench_sweep_cycles,25697
tgm-flight,bench_workload_from_ns,574
tgm-flight,bench_workload_to_ns,835547
tgm-flight,cell_area_um2,603849
tgm-flight,core_area_um2,2.78366e+06
tgm-flight,die_area_um2,2.85857e+06
tgm-flight,excepted_endpoints,2228
tgm-flight,exceptions,27
tgm-flight,hold_slack_ns,0.031747
tgm-flight,intake_points_per_cycle,1
tgm-flight,max_delays_ns,68.62
tgm-flight,period_ns,8.62
tgm-flight,power_mw,39.0664
tgm-flight,setup_slack_ns,1.09789
tgm-flight,sweep_cycles_ratio,1.04561
tgm-flight,synth_cells,29928
tgm-flight,timed_endpoints,26189
tgm-flight,wire_length_um,1.77855e+06
tgm-rev11,bench_cycles,96981
tgm-rev11,bench_intake_cycles,18480
tgm-rev11,bench_intake_points,18480
tgm-rev11,bench_solver_macs,1
tgm-rev11,bench_sweep_cycles,25697
tgm-rev11,bench_workload_from_ns,574
tgm-rev11,bench_workload_to_ns,835547
tgm-rev11,cell_area_um2,604104
tgm-rev11,core_area_um2,2.78366e+06
tgm-rev11,die_area_um2,2.85857e+06
tgm-rev11,excepted_endpoints,2234
tgm-rev11,exceptions,27
tgm-rev11,hold_slack_ns,0.030909
tgm-rev11,intake_points_per_cycle,1
tgm-rev11,max_delays_ns,68.62
tgm-rev11,period_ns,8.62
tgm-rev11,power_mw,39.0808
tgm-rev11,setup_slack_ns,1.04947
tgm-rev11,sweep_cycles_ratio,1.04561
tgm-rev11,synth_cells,29958
tgm-rev11,timed_endpoints,26203
tgm-rev11,wire_length_um,1.78554e+06
tgm-rev11-flight,bench_cycles,96981
tgm-rev11-flight,bench_intake_cycles,18480
tgm-rev11-flight,bench_intake_points,18480
tgm-rev11-flight,bench_solver_macs,1
tgm-rev11-flight,bench_sweep_cycles,25697
tgm-rev11-flight,bench_workload_from_ns,574
tgm-rev11-flight,bench_workload_to_ns,835547
tgm-rev11-flight,cell_area_um2,604333
tgm-rev11-flight,core_area_um2,2.78366e+06
tgm-rev11-flight,die_area_um2,2.85857e+06
tgm-rev11-flight,excepted_endpoints,2234
tgm-rev11-flight,exceptions,27
tgm-rev11-flight,hold_slack_ns,0.031744
tgm-rev11-flight,intake_points_per_cycle,1
tgm-rev11-flight,max_delays_ns,68.62
tgm-rev11-flight,period_ns,8.62
tgm-rev11-flight,power_mw,39.0806
tgm-rev11-flight,setup_slack_ns,1.0979
tgm-rev11-flight,sweep_cycles_ratio,1.04561
tgm-rev11-flight,synth_cells,29958
tgm-rev11-flight,timed_endpoints,26203
tgm-rev11-flight,wire_length_um,1.78569e+06
tgm-rev12,bench_cycles,96981
tgm-rev12,bench_intake_cycles,18480
tgm-rev12,bench_intake_points,18480
tgm-rev12,bench_solver_macs,1
tgm-rev12,bench_sweep_cycles,25697
tgm-rev12,bench_workload_from_ns,574
tgm-rev12,bench_workload_to_ns,835547
tgm-rev12,cell_area_um2,590868
tgm-rev12,core_area_um2,2.78366e+06
tgm-rev12,die_area_um2,2.85857e+06
tgm-rev12,excepted_endpoints,2121
tgm-rev12,exceptions,30
tgm-rev12,hold_slack_ns,0.021865
tgm-rev12,intake_points_per_cycle,1
tgm-rev12,max_delays_ns,70.62
tgm-rev12,period_ns,8.62
tgm-rev12,power_mw,24.9006
tgm-rev12,setup_slack_ns,0.09339
tgm-rev12,sweep_cycles_ratio,1.04561
tgm-rev12,synth_cells,26534
tgm-rev12,timed_endpoints,26361
tgm-rev12,wire_length_um,1.71264e+06
tgm-rev12-flight,bench_cycles,96981
tgm-rev12-flight,bench_intake_cycles,18480
tgm-rev12-flight,bench_intake_points,18480
tgm-rev12-flight,bench_solver_macs,1
tgm-rev12-flight,bench_sweep_cycles,25697
tgm-rev12-flight,bench_workload_from_ns,574
tgm-rev12-flight,bench_workload_to_ns,835547
tgm-rev12-flight,cell_area_um2,591081
tgm-rev12-flight,core_area_um2,2.78366e+06
tgm-rev12-flight,die_area_um2,2.85857e+06
tgm-rev12-flight,excepted_endpoints,2121
tgm-rev12-flight,exceptions,30
tgm-rev12-flight,hold_slack_ns,0.002064
tgm-rev12-flight,intake_points_per_cycle,1
tgm-rev12-flight,max_delays_ns,70.62
tgm-rev12-flight,period_ns,8.62
tgm-rev12-flight,power_mw,24.9005
tgm-rev12-flight,setup_slack_ns,0.09413
tgm-rev12-flight,sweep_cycles_ratio,1.04561
tgm-rev12-flight,synth_cells,26534
tgm-rev12-flight,timed_endpoints,26361
tgm-rev12-flight,wire_length_um,1.71294e+06
