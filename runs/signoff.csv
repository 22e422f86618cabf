name,figure,value
dispatch_partition,bench_cycles,8327
dispatch_partition,bench_four_destinations_tokens_per_cycle,4
dispatch_partition,bench_single_destination_tokens_per_cycle,4
dispatch_partition,bench_sustained_tokens_per_cycle,4
dispatch_partition,cell_area_um2,5289.6
dispatch_partition,core_area_um2,12717
dispatch_partition,die_area_um2,12966
dispatch_partition,excepted_endpoints,0
dispatch_partition,exceptions,4
dispatch_partition,hold_slack_ns,-0.002724
dispatch_partition,period_ns,1.176
dispatch_partition,power_mw,31.089
dispatch_partition,setup_slack_ns,0.012936
dispatch_partition,synth_cells,36133
dispatch_partition,timed_endpoints,23934
dispatch_partition,wire_length_um,261130
