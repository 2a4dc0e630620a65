name,figure,value
scs,bench_latency_cycles,20
scs,bench_samples_per_cycle,2
scs,cell_area_um2,7763.81
scs,core_area_um2,33484.2
scs,die_area_um2,35106.2
scs,excepted_endpoints,288
scs,exceptions,27
scs,hold_slack_ns,0.017328
scs,max_delays_ns,27.8889
scs,period_ns,0.88889
scs,power_mw,78.4887
scs,setup_slack_ns,0
scs,synth_cells,41628
scs,throughput_gsps,2.25
scs,timed_endpoints,109533
scs,wire_length_um,529986
scs_1200,bench_latency_cycles,20
scs_1200,bench_samples_per_cycle,2
scs_1200,cell_area_um2,7804
scs_1200,core_area_um2,33484.2
scs_1200,die_area_um2,35106.2
scs_1200,excepted_endpoints,288
scs_1200,exceptions,27
scs_1200,hold_slack_ns,0.01711
scs_1200,max_delays_ns,27.8333
scs_1200,period_ns,0.83333
scs_1200,power_mw,82.7681
scs_1200,setup_slack_ns,0
scs_1200,synth_cells,42202
scs_1200,throughput_gsps,2.40001
scs_1200,timed_endpoints,109653
scs_1200,wire_length_um,506755
scs_level_force,bench_latency_cycles,20
scs_level_force,bench_samples_per_cycle,2
scs_level_force,cell_area_um2,7780.62
scs_level_force,core_area_um2,33484.2
scs_level_force,die_area_um2,35106.2
scs_level_force,excepted_endpoints,288
scs_level_force,exceptions,27
scs_level_force,hold_slack_ns,0.017328
scs_level_force,max_delays_ns,27.8889
scs_level_force,period_ns,0.88889
scs_level_force,power_mw,78.5555
scs_level_force,setup_slack_ns,0
scs_level_force,synth_cells,41703
scs_level_force,throughput_gsps,2.25
scs_level_force,timed_endpoints,109684
scs_level_force,wire_length_um,536075
