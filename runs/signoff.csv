name,figure,value
tickseed,bench_completion_latency_cycles,5
tickseed,bench_cycles_per_command,2
tickseed,bench_dm_latency_cycles,2
tickseed,bench_mbist_cycles,5124
tickseed,cell_area_um2,12954.9
tickseed,core_area_um2,76432.8
tickseed,die_area_um2,78907.4
tickseed,excepted_endpoints,24
tickseed,exceptions,12
tickseed,hold_slack_ns,0.002851
tickseed,max_delays_ns,3.528
tickseed,period_ns,1.176
tickseed,power_mw,97.6729
tickseed,setup_slack_ns,8.4e-05
tickseed,synth_cells,79735
tickseed,timed_endpoints,99915
tickseed,wire_length_um,1.39931e+06
