name,figure,value
mahseer_are,bench_completion_latency_cycles,7
mahseer_are,bench_drain_latency_cycles,12
mahseer_are,bench_power_from_ns,66.4
mahseer_are,bench_power_to_ns,19896.7
mahseer_are,bench_update_rate_pct,99.88
mahseer_are,bench_update_rate_with_drains_pct,98.38
mahseer_are,cell_area_um2,9620.85
mahseer_are,core_area_um2,43492.7
mahseer_are,die_area_um2,45349.6
mahseer_are,excepted_endpoints,418
mahseer_are,exceptions,17
mahseer_are,hold_slack_ns,0.004293
mahseer_are,max_delays_ns,29.852
mahseer_are,period_ns,1.176
mahseer_are,power_mw,100.688
mahseer_are,setup_slack_ns,-0.011561
mahseer_are,synth_cells,62027
mahseer_are,timed_endpoints,42332
mahseer_are,wire_length_um,884150
