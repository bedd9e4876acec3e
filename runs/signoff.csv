name,figure,value
frombork_htt,bench_latency_ns,136.9
frombork_htt,bench_link_pct,97.41
frombork_htt,cell_area_um2,520419
frombork_htt,core_area_um2,4.50688e+06
frombork_htt,die_area_um2,4.60483e+06
frombork_htt,excepted_endpoints,488
frombork_htt,exceptions,14
frombork_htt,hold_slack_ns,0.039401
frombork_htt,max_delays_ns,15
frombork_htt,multicycles,0
frombork_htt,period_ns,10
frombork_htt,power_mw,124.053
frombork_htt,setup_slack_ns,0.034062
frombork_htt,synth_cells,38127
frombork_htt,timed_endpoints,56523
frombork_htt,wire_length_um,2.88294e+06
frombork_htt_crc_flood,bench_latency_ns,136.9
frombork_htt_crc_flood,bench_link_pct,97.41
frombork_htt_crc_flood,cell_area_um2,523183
frombork_htt_crc_flood,core_area_um2,4.50688e+06
frombork_htt_crc_flood,die_area_um2,4.60483e+06
frombork_htt_crc_flood,excepted_endpoints,500
frombork_htt_crc_flood,exceptions,14
frombork_htt_crc_flood,hold_slack_ns,0.024336
frombork_htt_crc_flood,max_delays_ns,15
frombork_htt_crc_flood,multicycles,0
frombork_htt_crc_flood,period_ns,10
frombork_htt_crc_flood,power_mw,170.289
frombork_htt_crc_flood,setup_slack_ns,0.02036
frombork_htt_crc_flood,synth_cells,40136
frombork_htt_crc_flood,timed_endpoints,56415
frombork_htt_crc_flood,wire_length_um,2.9156e+06
frombork_htt_crc_force,bench_latency_ns,136.9
frombork_htt_crc_force,bench_link_pct,97.41
frombork_htt_crc_force,cell_area_um2,517658
frombork_htt_crc_force,core_area_um2,4.50688e+06
frombork_htt_crc_force,die_area_um2,4.60483e+06
frombork_htt_crc_force,excepted_endpoints,500
frombork_htt_crc_force,exceptions,14
frombork_htt_crc_force,hold_slack_ns,0.024336
frombork_htt_crc_force,max_delays_ns,15
frombork_htt_crc_force,multicycles,0
frombork_htt_crc_force,period_ns,10
frombork_htt_crc_force,power_mw,169.746
frombork_htt_crc_force,setup_slack_ns,0.02036
frombork_htt_crc_force,synth_cells,40047
frombork_htt_crc_force,timed_endpoints,56401
frombork_htt_crc_force,wire_length_um,2.90056e+06
frombork_htt_spares,bench_latency_ns,136.9
frombork_htt_spares,bench_link_pct,97.41
frombork_htt_spares,cell_area_um2,523183
frombork_htt_spares,core_area_um2,4.50688e+06
frombork_htt_spares,die_area_um2,4.60483e+06
frombork_htt_spares,excepted_endpoints,500
frombork_htt_spares,exceptions,14
frombork_htt_spares,hold_slack_ns,0.024336
frombork_htt_spares,max_delays_ns,15
frombork_htt_spares,multicycles,0
frombork_htt_spares,period_ns,10
frombork_htt_spares,power_mw,170.284
frombork_htt_spares,setup_slack_ns,0.02036
frombork_htt_spares,synth_cells,40047
frombork_htt_spares,timed_endpoints,56401
frombork_htt_spares,wire_length_um,2.90962e+06
