name,figure,value
mmc_chan,cell_area_um2,3303.32
mmc_chan,core_area_um2,10306.3
mmc_chan,die_area_um2,10749.5
mmc_chan,excepted_endpoints,0
mmc_chan,exceptions,6
mmc_chan,hold_slack_ns,0.006903
mmc_chan,period_ns,1.111
mmc_chan,power_mw,31.9987
mmc_chan,setup_slack_ns,0.031066
mmc_chan,synth_cells,17241
mmc_chan,timed_endpoints,27129
mmc_chan,wire_length_um,129125
mmc_chan_1ghz,bench_flash_bus_mbps,333.3
mmc_chan_1ghz,cell_area_um2,3364.22
mmc_chan_1ghz,core_area_um2,10306.3
mmc_chan_1ghz,die_area_um2,10749.5
mmc_chan_1ghz,excepted_endpoints,0
mmc_chan_1ghz,exceptions,6
mmc_chan_1ghz,hold_slack_ns,0.007259
mmc_chan_1ghz,period_ns,1
mmc_chan_1ghz,power_mw,33.8006
mmc_chan_1ghz,setup_slack_ns,0.023902
mmc_chan_1ghz,synth_cells,17519
mmc_chan_1ghz,timed_endpoints,27129
mmc_chan_1ghz,wire_length_um,128061
mmc_chan_1ghz_fix,bench_flash_bus_mbps,333.3
mmc_chan_1ghz_fix,cell_area_um2,3442.44
mmc_chan_1ghz_fix,core_area_um2,10306.3
mmc_chan_1ghz_fix,die_area_um2,10749.5
mmc_chan_1ghz_fix,excepted_endpoints,0
mmc_chan_1ghz_fix,exceptions,6
mmc_chan_1ghz_fix,hold_slack_ns,0.006689
mmc_chan_1ghz_fix,period_ns,1
mmc_chan_1ghz_fix,power_mw,22.4075
mmc_chan_1ghz_fix,setup_slack_ns,0.02017
mmc_chan_1ghz_fix,synth_cells,17584
mmc_chan_1ghz_fix,timed_endpoints,27153
mmc_chan_1ghz_fix,wire_length_um,130229
mmc_chan_1ghz_lp,bench_flash_bus_mbps,333.3
mmc_chan_1ghz_lp,cell_area_um2,3442.44
mmc_chan_1ghz_lp,core_area_um2,10306.3
mmc_chan_1ghz_lp,die_area_um2,10749.5
mmc_chan_1ghz_lp,excepted_endpoints,0
mmc_chan_1ghz_lp,exceptions,6
mmc_chan_1ghz_lp,hold_slack_ns,0.006689
mmc_chan_1ghz_lp,period_ns,1
mmc_chan_1ghz_lp,power_mw,22.4075
mmc_chan_1ghz_lp,setup_slack_ns,0.02017
mmc_chan_1ghz_lp,synth_cells,17584
mmc_chan_1ghz_lp,timed_endpoints,27153
mmc_chan_1ghz_lp,wire_length_um,130229
mmc_chan_1ghz_spares,bench_flash_bus_mbps,333.3
mmc_chan_1ghz_spares,cell_area_um2,3388.86
mmc_chan_1ghz_spares,core_area_um2,10306.3
mmc_chan_1ghz_spares,die_area_um2,10749.5
mmc_chan_1ghz_spares,excepted_endpoints,0
mmc_chan_1ghz_spares,exceptions,6
mmc_chan_1ghz_spares,hold_slack_ns,0.007347
mmc_chan_1ghz_spares,period_ns,1
mmc_chan_1ghz_spares,power_mw,33.7273
mmc_chan_1ghz_spares,setup_slack_ns,0.0188
mmc_chan_1ghz_spares,synth_cells,17519
mmc_chan_1ghz_spares,timed_endpoints,27129
mmc_chan_1ghz_spares,wire_length_um,129358
mmc_sched,bench_stripe_latency_cycles,6
mmc_sched,cell_area_um2,3345.91
mmc_sched,core_area_um2,9626.53
mmc_sched,die_area_um2,11779.7
mmc_sched,excepted_endpoints,0
mmc_sched,exceptions,6
mmc_sched,hold_slack_ns,0.006929
mmc_sched,period_ns,1.111
mmc_sched,power_mw,40.049
mmc_sched,setup_slack_ns,0.048817
mmc_sched,synth_cells,19866
mmc_sched,timed_endpoints,29343
mmc_sched,wire_length_um,143528
mmc_sched_1ghz,bench_stripe_latency_cycles,6
mmc_sched_1ghz,cell_area_um2,3352.07
mmc_sched_1ghz,core_area_um2,9626.53
mmc_sched_1ghz,die_area_um2,11779.7
mmc_sched_1ghz,excepted_endpoints,0
mmc_sched_1ghz,exceptions,6
mmc_sched_1ghz,hold_slack_ns,0.00569
mmc_sched_1ghz,period_ns,1
mmc_sched_1ghz,power_mw,41.9898
mmc_sched_1ghz,setup_slack_ns,0.025228
mmc_sched_1ghz,synth_cells,19926
mmc_sched_1ghz,timed_endpoints,29343
mmc_sched_1ghz,wire_length_um,143640
mmc_sched_1ghz_fix,bench_stripe_latency_cycles,6
mmc_sched_1ghz_fix,cell_area_um2,3404.09
mmc_sched_1ghz_fix,core_area_um2,9626.53
mmc_sched_1ghz_fix,die_area_um2,11779.7
mmc_sched_1ghz_fix,excepted_endpoints,0
mmc_sched_1ghz_fix,exceptions,6
mmc_sched_1ghz_fix,hold_slack_ns,0.006172
mmc_sched_1ghz_fix,period_ns,1
mmc_sched_1ghz_fix,power_mw,31.0584
mmc_sched_1ghz_fix,setup_slack_ns,0.021119
mmc_sched_1ghz_fix,synth_cells,20148
mmc_sched_1ghz_fix,timed_endpoints,29427
mmc_sched_1ghz_fix,wire_length_um,144194
mmc_sched_1ghz_lp,bench_stripe_latency_cycles,6
mmc_sched_1ghz_lp,cell_area_um2,3390.84
mmc_sched_1ghz_lp,core_area_um2,9626.53
mmc_sched_1ghz_lp,die_area_um2,11779.7
mmc_sched_1ghz_lp,excepted_endpoints,0
mmc_sched_1ghz_lp,exceptions,6
mmc_sched_1ghz_lp,hold_slack_ns,0.003502
mmc_sched_1ghz_lp,period_ns,1
mmc_sched_1ghz_lp,power_mw,31.1984
mmc_sched_1ghz_lp,setup_slack_ns,0.021947
mmc_sched_1ghz_lp,synth_cells,19889
mmc_sched_1ghz_lp,timed_endpoints,29355
mmc_sched_1ghz_lp,wire_length_um,141527
mmc_sched_1ghz_spares,bench_stripe_latency_cycles,6
mmc_sched_1ghz_spares,cell_area_um2,3407.26
mmc_sched_1ghz_spares,core_area_um2,9626.53
mmc_sched_1ghz_spares,die_area_um2,11779.7
mmc_sched_1ghz_spares,excepted_endpoints,0
mmc_sched_1ghz_spares,exceptions,6
mmc_sched_1ghz_spares,hold_slack_ns,0.004499
mmc_sched_1ghz_spares,period_ns,1
mmc_sched_1ghz_spares,power_mw,41.9888
mmc_sched_1ghz_spares,setup_slack_ns,0.025785
mmc_sched_1ghz_spares,synth_cells,19926
mmc_sched_1ghz_spares,timed_endpoints,29343
mmc_sched_1ghz_spares,wire_length_um,144878
mmc_top,bench_bist_cycles,5135
mmc_top,bench_playback_mbps,1391
mmc_top,bench_record_mbps,1423
mmc_top,cell_area_um2,2822.66
mmc_top,core_area_um2,71782.6
mmc_top,die_area_um2,76099.7
mmc_top,excepted_endpoints,516
mmc_top,exceptions,27
mmc_top,hold_slack_ns,0.001802
mmc_top,max_delays_ns,11.111
mmc_top,period_ns,1.111
mmc_top,power_mw,171.37
mmc_top,setup_slack_ns,0.027487
mmc_top,synth_cells,11620
mmc_top,timed_endpoints,30268
mmc_top,wire_length_um,353704
mmc_top_1ghz,bench_bist_cycles,5135
mmc_top_1ghz,bench_flash_bus_mbps,333.3
mmc_top_1ghz,bench_playback_mbps,1394
mmc_top_1ghz,bench_record_mbps,1427
mmc_top_1ghz,cell_area_um2,2834.32
mmc_top_1ghz,core_area_um2,71782.6
mmc_top_1ghz,die_area_um2,76099.7
mmc_top_1ghz,excepted_endpoints,516
mmc_top_1ghz,exceptions,27
mmc_top_1ghz,hold_slack_ns,0.00698
mmc_top_1ghz,max_delays_ns,11
mmc_top_1ghz,period_ns,1
mmc_top_1ghz,power_mw,181.313
mmc_top_1ghz,setup_slack_ns,0.056693
mmc_top_1ghz,synth_cells,11617
mmc_top_1ghz,timed_endpoints,30268
mmc_top_1ghz,wire_length_um,370378
mmc_top_1ghz_fix,bench_bist_cycles,5135
mmc_top_1ghz_fix,bench_flash_bus_mbps,333.3
mmc_top_1ghz_fix,bench_playback_mbps,1346
mmc_top_1ghz_fix,bench_record_mbps,1358
mmc_top_1ghz_fix,bench_workload_playback_mbps,1394
mmc_top_1ghz_fix,bench_workload_record_mbps,1427
mmc_top_1ghz_fix,cell_area_um2,2923.03
mmc_top_1ghz_fix,core_area_um2,71782.6
mmc_top_1ghz_fix,die_area_um2,76099.7
mmc_top_1ghz_fix,excepted_endpoints,516
mmc_top_1ghz_fix,exceptions,25
mmc_top_1ghz_fix,hold_slack_ns,0.007055
mmc_top_1ghz_fix,max_delays_ns,11
mmc_top_1ghz_fix,period_ns,1
mmc_top_1ghz_fix,power_mw,124.774
mmc_top_1ghz_fix,setup_slack_ns,0.028689
mmc_top_1ghz_fix,synth_cells,11860
mmc_top_1ghz_fix,timed_endpoints,30341
mmc_top_1ghz_fix,wire_length_um,383533
mmc_top_1ghz_lp,bench_bist_cycles,5135
mmc_top_1ghz_lp,bench_flash_bus_mbps,333.3
mmc_top_1ghz_lp,bench_playback_mbps,1394
mmc_top_1ghz_lp,bench_record_mbps,1427
mmc_top_1ghz_lp,cell_area_um2,2943.45
mmc_top_1ghz_lp,core_area_um2,71782.6
mmc_top_1ghz_lp,die_area_um2,76099.7
mmc_top_1ghz_lp,excepted_endpoints,516
mmc_top_1ghz_lp,exceptions,27
mmc_top_1ghz_lp,hold_slack_ns,0.005263
mmc_top_1ghz_lp,max_delays_ns,11
mmc_top_1ghz_lp,period_ns,1
mmc_top_1ghz_lp,power_mw,124.926
mmc_top_1ghz_lp,setup_slack_ns,0.027745
mmc_top_1ghz_lp,synth_cells,11782
mmc_top_1ghz_lp,timed_endpoints,30268
mmc_top_1ghz_lp,wire_length_um,381717
mmc_top_1ghz_queue_pop,bench_bist_cycles,5135
mmc_top_1ghz_queue_pop,bench_flash_bus_mbps,333.3
mmc_top_1ghz_queue_pop,bench_playback_mbps,1394
mmc_top_1ghz_queue_pop,bench_record_mbps,1427
mmc_top_1ghz_queue_pop,cell_area_um2,2877.7
mmc_top_1ghz_queue_pop,core_area_um2,71782.6
mmc_top_1ghz_queue_pop,die_area_um2,76099.7
mmc_top_1ghz_queue_pop,excepted_endpoints,516
mmc_top_1ghz_queue_pop,exceptions,27
mmc_top_1ghz_queue_pop,hold_slack_ns,0.009146
mmc_top_1ghz_queue_pop,max_delays_ns,11
mmc_top_1ghz_queue_pop,period_ns,1
mmc_top_1ghz_queue_pop,power_mw,180.826
mmc_top_1ghz_queue_pop,setup_slack_ns,0.036559
mmc_top_1ghz_queue_pop,synth_cells,11777
mmc_top_1ghz_queue_pop,timed_endpoints,30271
mmc_top_1ghz_queue_pop,wire_length_um,362661
mmc_top_1ghz_spares,bench_bist_cycles,5135
mmc_top_1ghz_spares,bench_flash_bus_mbps,333.3
mmc_top_1ghz_spares,bench_playback_mbps,1394
mmc_top_1ghz_spares,bench_record_mbps,1427
mmc_top_1ghz_spares,cell_area_um2,2877.7
mmc_top_1ghz_spares,core_area_um2,71782.6
mmc_top_1ghz_spares,die_area_um2,76099.7
mmc_top_1ghz_spares,excepted_endpoints,516
mmc_top_1ghz_spares,exceptions,27
mmc_top_1ghz_spares,hold_slack_ns,0.008746
mmc_top_1ghz_spares,max_delays_ns,11
mmc_top_1ghz_spares,period_ns,1
mmc_top_1ghz_spares,power_mw,180.825
mmc_top_1ghz_spares,setup_slack_ns,0.057414
mmc_top_1ghz_spares,synth_cells,11596
mmc_top_1ghz_spares,timed_endpoints,30268
mmc_top_1ghz_spares,wire_length_um,362597
mmc_top_fail_count,bench_bist_cycles,5135
mmc_top_fail_count,bench_playback_mbps,1391
mmc_top_fail_count,bench_record_mbps,1423
mmc_top_fail_count,cell_area_um2,2825.69
mmc_top_fail_count,core_area_um2,71782.6
mmc_top_fail_count,die_area_um2,76099.7
mmc_top_fail_count,excepted_endpoints,516
mmc_top_fail_count,exceptions,27
mmc_top_fail_count,hold_slack_ns,0.00163
mmc_top_fail_count,max_delays_ns,11.111
mmc_top_fail_count,period_ns,1.111
mmc_top_fail_count,power_mw,171.371
mmc_top_fail_count,setup_slack_ns,0.028191
mmc_top_fail_count,synth_cells,11592
mmc_top_fail_count,timed_endpoints,30268
mmc_top_fail_count,wire_length_um,355721
