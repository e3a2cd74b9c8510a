name,figure,value
rmc_bank,bench_busy_end_ns,40532.5
rmc_bank,bench_busy_start_ns,16142.5
rmc_bank,bench_cycles,60949
rmc_bank,bench_idle_end_ns,44328.7
rmc_bank,bench_idle_start_ns,42328.7
rmc_bank,bench_samples_per_cycle,7.995
rmc_bank,cell_area_um2,5530.59
rmc_bank,core_area_um2,21009.2
rmc_bank,die_area_um2,21342.6
rmc_bank,excepted_endpoints,0
rmc_bank,exceptions,1
rmc_bank,hold_slack_ns,0.014594
rmc_bank,period_ns,1
rmc_bank,power_mw,86.5105
rmc_bank,setup_slack_ns,0.036584
rmc_bank,synth_cells,39524
rmc_bank,timed_endpoints,18880
rmc_bank,wire_length_um,220858
rmc_top,bench_busy_end_ns,40532.5
rmc_top,bench_busy_start_ns,16142.5
rmc_top,bench_cycles,60949
rmc_top,bench_idle_end_ns,44328.7
rmc_top,bench_idle_start_ns,42328.7
rmc_top,bench_samples_per_cycle,7.995
rmc_top,cell_area_um2,3635.17
rmc_top,core_area_um2,213457
rmc_top,die_area_um2,214456
rmc_top,excepted_endpoints,376
rmc_top,exceptions,9
rmc_top,hold_slack_ns,0.014069
rmc_top,max_delays_ns,1
rmc_top,period_ns,1
rmc_top,power_mw,701.757
rmc_top,setup_slack_ns,0.049834
rmc_top,synth_cells,21120
rmc_top,timed_endpoints,18768
rmc_top,wire_length_um,367871
rmc_top_eco,bench_busy_end_ns,40532.5
rmc_top_eco,bench_busy_start_ns,16142.5
rmc_top_eco,bench_cycles,60949
rmc_top_eco,bench_idle_end_ns,44328.7
rmc_top_eco,bench_idle_start_ns,42328.7
rmc_top_eco,bench_samples_per_cycle,7.995
rmc_top_eco,cell_area_um2,3642.57
rmc_top_eco,core_area_um2,213457
rmc_top_eco,die_area_um2,214456
rmc_top_eco,eco_changed_pct,0.312175
rmc_top_eco,excepted_endpoints,376
rmc_top_eco,exceptions,9
rmc_top_eco,hold_slack_ns,0.014069
rmc_top_eco,max_delays_ns,1
rmc_top_eco,period_ns,1
rmc_top_eco,power_mw,702.367
rmc_top_eco,setup_slack_ns,0.025411
rmc_top_eco,synth_cells,21120
rmc_top_eco,timed_endpoints,18768
rmc_top_eco,wire_length_um,448628
