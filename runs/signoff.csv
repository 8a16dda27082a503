name,figure,value
dedup_tile,bench_blocks_per_kcycle,250
dedup_tile,bench_probe_round_trip_cycles,11
dedup_tile,cell_area_um2,3388.03
dedup_tile,core_area_um2,17119.8
dedup_tile,die_area_um2,17697.2
dedup_tile,excepted_endpoints,0
dedup_tile,exceptions,2
dedup_tile,hold_slack_ns,0.00687
dedup_tile,period_ns,1
dedup_tile,power_mw,16.2104
dedup_tile,setup_slack_ns,0.00558
dedup_tile,synth_cells,18051
dedup_tile,timed_endpoints,14646
dedup_tile,wire_length_um,234912
dedup_tile_b0,bench_blocks_per_kcycle,250
dedup_tile_b0,bench_probe_round_trip_cycles,11
dedup_tile_b0,cell_area_um2,3475.67
dedup_tile_b0,core_area_um2,15287.7
dedup_tile_b0,die_area_um2,15829.5
dedup_tile_b0,excepted_endpoints,0
dedup_tile_b0,exceptions,2
dedup_tile_b0,hold_slack_ns,0.003785
dedup_tile_b0,period_ns,1
dedup_tile_b0,power_mw,16.6219
dedup_tile_b0,setup_slack_ns,-0.062373
dedup_tile_b0,synth_cells,18051
dedup_tile_b0,timed_endpoints,14658
dedup_tile_b0,wire_length_um,242610
dedup_top,bench_blocks_per_kcycle,250
dedup_top,bench_probe_round_trip_cycles,11
dedup_top,cell_area_um2,7279.59
dedup_top,core_area_um2,98997.2
dedup_top,die_area_um2,100505
dedup_top,excepted_endpoints,8
dedup_top,exceptions,6
dedup_top,hold_slack_ns,-0.008261
dedup_top,max_delays_ns,1
dedup_top,period_ns,1
dedup_top,power_mw,79.5007
dedup_top,setup_slack_ns,-0.120784
dedup_top,synth_cells,33036
dedup_top,timed_endpoints,45272
dedup_top,wire_length_um,708583
