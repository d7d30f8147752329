name,figure,value
spray_tile,bench_cycles,2548
spray_tile,bench_desc_per_cycle,2
spray_tile,bench_load_latency_cycles,4
spray_tile,bench_virus_end_ns,2133
spray_tile,bench_virus_start_ns,117
spray_tile,cell_area_um2,16427.2
spray_tile,core_area_um2,31567.4
spray_tile,die_area_um2,32353.6
spray_tile,excepted_endpoints,0
spray_tile,exceptions,2
spray_tile,hold_slack_ns,-0.003033
spray_tile,period_ns,0.84
spray_tile,power_mw,80.255
spray_tile,setup_slack_ns,-0.027658
spray_tile,synth_cells,114736
spray_tile,timed_endpoints,42944
spray_tile,wire_length_um,669673
