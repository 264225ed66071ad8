name,figure,value
rex_tile,bench_cycles,9644
rex_tile,bench_tile_bytes_per_cycle,1
rex_tile,bench_virus_end_ns,53516
rex_tile,bench_virus_start_ns,51516
rex_tile,cell_area_um2,11107.4
rex_tile,core_area_um2,36956.2
rex_tile,die_area_um2,37791.4
rex_tile,excepted_endpoints,1688
rex_tile,exceptions,9
rex_tile,hold_slack_ns,0.007149
rex_tile,max_delays_ns,0.909
rex_tile,period_ns,0.909
rex_tile,power_mw,52.9528
rex_tile,setup_slack_ns,0.025765
rex_tile,synth_cells,63844
rex_tile,timed_endpoints,81171
rex_tile,wire_length_um,667037
