name,figure,value
spray_tile,bench_cycles,2548
spray_tile,bench_desc_per_cycle,2
spray_tile,bench_load_latency_cycles,4
spray_tile,bench_virus_end_ns,2133
spray_tile,bench_virus_start_ns,117
spray_tile,cell_area_um2,12104
spray_tile,core_area_um2,21452.2
spray_tile,die_area_um2,22099.9
spray_tile,excepted_endpoints,0
spray_tile,exceptions,2
spray_tile,hold_slack_ns,-0.047391
spray_tile,period_ns,0.84
spray_tile,power_mw,53.7625
spray_tile,setup_slack_ns,-0.838065
spray_tile,synth_cells,76596
spray_tile,timed_endpoints,27648
spray_tile,wire_length_um,679220
