name,figure,value
kwle,bench_pixels_per_kcycle,795
kwle,cell_area_um2,5323.97
kwle,core_area_um2,351755
kwle,die_area_um2,354601
kwle,excepted_endpoints,812
kwle,exceptions,15
kwle,hold_slack_ns,0.015001
kwle,max_delays_ns,17.6645
kwle,period_ns,0.943
kwle,power_mw,1372.66
kwle,setup_slack_ns,0.010313
kwle,synth_cells,26990
kwle,timed_endpoints,23928
kwle,wire_length_um,990633
kwle_partition,bench_bin_update_cycles,4
kwle_partition,bench_queued_tile_cycles,4759
kwle_partition,bench_tile_cycles,2503
kwle_partition,cell_area_um2,11963.1
kwle_partition,core_area_um2,35115.3
kwle_partition,die_area_um2,35941.2
kwle_partition,excepted_endpoints,0
kwle_partition,exceptions,1
kwle_partition,hold_slack_ns,0.008003
kwle_partition,period_ns,0.943
kwle_partition,power_mw,152.546
kwle_partition,setup_slack_ns,0.007724
kwle_partition,synth_cells,79632
kwle_partition,timed_endpoints,54638
kwle_partition,wire_length_um,542695
