name,figure,value
stc_bank,bench_axi_beats_per_cycle,0.163
stc_bank,bench_hit_latency_max_cycles,10
stc_bank,bench_peak_blocks_per_cycle,2
stc_bank,bench_stream_blocks_per_cycle,1
stc_bank,bench_virus_blocks_per_cycle,0.769
stc_bank,bench_virus_window_end_ns,9692.5
stc_bank,bench_virus_window_start_ns,4692.5
stc_bank,cell_area_um2,3993.83
stc_bank,core_area_um2,13157
stc_bank,die_area_um2,13660.9
stc_bank,excepted_endpoints,60
stc_bank,exceptions,9
stc_bank,hold_slack_ns,0.006793
stc_bank,max_delays_ns,1
stc_bank,period_ns,1
stc_bank,power_mw,53.7196
stc_bank,setup_slack_ns,0.00847
stc_bank,synth_cells,26261
stc_bank,timed_endpoints,25137
stc_bank,wire_length_um,310649
stc_top,bench_axi_beats_per_cycle,0.163
stc_top,bench_hit_latency_max_cycles,10
stc_top,bench_peak_blocks_per_cycle,2
stc_top,bench_stream_blocks_per_cycle,1
stc_top,bench_virus_blocks_per_cycle,0.769
stc_top,bench_virus_window_end_ns,9692.5
stc_top,bench_virus_window_start_ns,4692.5
stc_top,cell_area_um2,5559.82
stc_top,core_area_um2,114973
stc_top,die_area_um2,116792
stc_top,excepted_endpoints,408
stc_top,exceptions,13
stc_top,hold_slack_ns,0.009785
stc_top,max_delays_ns,1
stc_top,period_ns,1
stc_top,power_mw,242.255
stc_top,setup_slack_ns,0.000376
stc_top,synth_cells,24251
stc_top,timed_endpoints,45763
stc_top,wire_length_um,993260
