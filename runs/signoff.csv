name,figure,value
chimbote_a2a,bench_cycles,8327
chimbote_a2a,bench_four_destinations_tokens_per_cycle,4
chimbote_a2a,bench_single_destination_tokens_per_cycle,4
chimbote_a2a,bench_sustained_tokens_per_cycle,4
chimbote_a2a,cell_area_um2,5467.49
chimbote_a2a,core_area_um2,158412
chimbote_a2a,die_area_um2,162099
chimbote_a2a,excepted_endpoints,360
chimbote_a2a,exceptions,32
chimbote_a2a,hold_slack_ns,0.006732
chimbote_a2a,max_delays_ns,1.176
chimbote_a2a,period_ns,1.176
chimbote_a2a,power_mw,304.91
chimbote_a2a,setup_slack_ns,0.002077
chimbote_a2a,synth_cells,26144
chimbote_a2a,timed_endpoints,38800
chimbote_a2a,wire_length_um,963443
dispatch_partition,bench_cycles,8327
dispatch_partition,bench_four_destinations_tokens_per_cycle,4
dispatch_partition,bench_single_destination_tokens_per_cycle,4
dispatch_partition,bench_sustained_tokens_per_cycle,4
dispatch_partition,cell_area_um2,5256.75
dispatch_partition,core_area_um2,12717.5
dispatch_partition,die_area_um2,12965.6
dispatch_partition,excepted_endpoints,0
dispatch_partition,exceptions,4
dispatch_partition,hold_slack_ns,0.002191
dispatch_partition,period_ns,1.176
dispatch_partition,power_mw,31.1442
dispatch_partition,setup_slack_ns,0.015658
dispatch_partition,synth_cells,36927
dispatch_partition,timed_endpoints,24150
dispatch_partition,wire_length_um,255351
