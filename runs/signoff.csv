name,figure,value
ilkn_bridge,bench_bringup_link_metaframes,4.997
ilkn_bridge,bench_bringup_lock_metaframes,3.999
ilkn_bridge,bench_rx_beat_pct,92.7
ilkn_bridge,bench_tx_beat_pct,92.8
ilkn_bridge,bench_window_end_ns,35427
ilkn_bridge,bench_window_start_ns,31871
ilkn_bridge,bench_xoff_cycles,11
ilkn_bridge,cell_area_um2,20079.8
ilkn_bridge,core_area_um2,83180.5
ilkn_bridge,die_area_um2,85712.6
ilkn_bridge,excepted_endpoints,1726
ilkn_bridge,exceptions,20
ilkn_bridge,hold_slack_ns,0.005694
ilkn_bridge,max_delays_ns,0.889
ilkn_bridge,multicycles,-1
ilkn_bridge,period_ns,0.889
ilkn_bridge,power_mw,235.02
ilkn_bridge,setup_slack_ns,0.00987
ilkn_bridge,synth_cells,124612
ilkn_bridge,timed_endpoints,100181
ilkn_bridge,wire_length_um,1.03382e+06
