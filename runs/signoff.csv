name,figure,value
ilkn_bridge,bench_rx_beat_pct,92
ilkn_bridge,bench_tx_beat_pct,92
ilkn_bridge,bench_window_end_ns,83129
ilkn_bridge,bench_window_start_ns,79573
ilkn_bridge,bench_xoff_cycles,11
ilkn_bridge,cell_area_um2,19136
ilkn_bridge,core_area_um2,83180.5
ilkn_bridge,die_area_um2,85712.6
ilkn_bridge,excepted_endpoints,1726
ilkn_bridge,exceptions,20
ilkn_bridge,hold_slack_ns,0.004493
ilkn_bridge,max_delays_ns,0.889
ilkn_bridge,multicycles,-1
ilkn_bridge,period_ns,0.889
ilkn_bridge,power_mw,232.127
ilkn_bridge,setup_slack_ns,0.012419
ilkn_bridge,synth_cells,116378
ilkn_bridge,timed_endpoints,97527
ilkn_bridge,wire_length_um,958840
