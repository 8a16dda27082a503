name,figure,value
dedup_tile,bench_blocks_per_kcycle,250
dedup_tile,bench_probe_round_trip_cycles,9
dedup_tile,cell_area_um2,3225.14
dedup_tile,core_area_um2,16969.7
dedup_tile,die_area_um2,17544.1
dedup_tile,excepted_endpoints,0
dedup_tile,exceptions,2
dedup_tile,hold_slack_ns,-0.00736
dedup_tile,period_ns,1
dedup_tile,power_mw,25.4532
dedup_tile,setup_slack_ns,-0.67073
dedup_tile,synth_cells,18096
dedup_tile,timed_endpoints,13324
dedup_tile,wire_length_um,252984
