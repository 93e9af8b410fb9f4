name,figure,value
tickseed,bench_completion_latency_cycles,5
tickseed,bench_cycles_per_command,2
tickseed,bench_dm_latency_cycles,2
tickseed,bench_mbist_cycles,5124
tickseed,cell_area_um2,13070.6
tickseed,core_area_um2,76432.8
tickseed,die_area_um2,78907.4
tickseed,excepted_endpoints,32
tickseed,exceptions,13
tickseed,hold_slack_ns,0.003067
tickseed,max_delays_ns,3.528
tickseed,period_ns,1.176
tickseed,power_mw,98.6456
tickseed,setup_slack_ns,0.001946
tickseed,synth_cells,79393
tickseed,timed_endpoints,87603
tickseed,wire_length_um,1.35907e+06
