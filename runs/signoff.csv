name,figure,value
stc_bank,bench_axi_beats_per_cycle,1.916
stc_bank,bench_hit_latency_max_cycles,11
stc_bank,bench_peak_blocks_per_cycle,2
stc_bank,bench_stream_blocks_per_cycle,1
stc_bank,bench_virus_blocks_per_cycle,1.915
stc_bank,bench_virus_window_end_ns,8081.5
stc_bank,bench_virus_window_start_ns,3821.5
stc_bank,cell_area_um2,7109.15
stc_bank,core_area_um2,19301.6
stc_bank,die_area_um2,19961.8
stc_bank,excepted_endpoints,60
stc_bank,exceptions,9
stc_bank,hold_slack_ns,0.007943
stc_bank,max_delays_ns,1
stc_bank,period_ns,1
stc_bank,power_mw,64.5942
stc_bank,setup_slack_ns,0.004226
stc_bank,synth_cells,40494
stc_bank,timed_endpoints,53696
stc_bank,wire_length_um,548224
stc_top,bench_axi_beats_per_cycle,1.916
stc_top,bench_hit_latency_max_cycles,11
stc_top,bench_peak_blocks_per_cycle,2
stc_top,bench_stream_blocks_per_cycle,1
stc_top,bench_virus_blocks_per_cycle,1.915
stc_top,bench_virus_window_end_ns,8081.5
stc_top,bench_virus_window_start_ns,3821.5
stc_top,cell_area_um2,10665.3
stc_top,core_area_um2,179901
stc_top,die_area_um2,182534
stc_top,excepted_endpoints,408
stc_top,exceptions,13
stc_top,hold_slack_ns,0.00536
stc_top,max_delays_ns,1
stc_top,period_ns,1
stc_top,power_mw,321.888
stc_top,setup_slack_ns,0.002385
stc_top,synth_cells,42033
stc_top,timed_endpoints,83006
stc_top,wire_length_um,2.25899e+06
release,stc_bank,1.0
release,stc_top,1.0
