name,figure,value
foix_hce,bench_alternating_cycles,1000
foix_hce,bench_idle_end_ns,132551
foix_hce,bench_idle_start_ns,130051
foix_hce,bench_lookup_cycles,4
foix_hce,bench_mix_end_ns,129908
foix_hce,bench_mix_start_ns,109863
foix_hce,bench_worst_stream_cycles,2000
foix_hce,cell_area_um2,12968.9
foix_hce,core_area_um2,29345.5
foix_hce,die_area_um2,30096.6
foix_hce,excepted_endpoints,8808
foix_hce,exceptions,23
foix_hce,hold_slack_ns,0.00546
foix_hce,max_delays_ns,1.25
foix_hce,period_ns,1.25
foix_hce,power_mw,43.1991
foix_hce,setup_slack_ns,0.003579
foix_hce,synth_cells,61411
foix_hce,timed_endpoints,59233
foix_hce,wire_length_um,810850
