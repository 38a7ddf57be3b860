name,figure,value
bfn_tile,bench_bits_per_cycle,1024
bfn_tile,bench_cycles,870
bfn_tile,bench_idle_end_ns,529
bfn_tile,bench_idle_start_ns,263
bfn_tile,bench_latency_cycles,18
bfn_tile,bench_quarter_bits_per_cycle,256
bfn_tile,bench_quarter_end_ns,568
bfn_tile,bench_quarter_start_ns,301
bfn_tile,bench_steady_end_ns,540
bfn_tile,bench_steady_start_ns,184
bfn_tile,cell_area_um2,4259.75
bfn_tile,core_area_um2,7087.31
bfn_tile,die_area_um2,7494.5
bfn_tile,excepted_endpoints,0
bfn_tile,exceptions,2
bfn_tile,hold_slack_ns,0.005822
bfn_tile,period_ns,0.8888
bfn_tile,power_mw,24.2678
bfn_tile,setup_slack_ns,0.018167
bfn_tile,synth_cells,21042
bfn_tile,timed_endpoints,30618
bfn_tile,wire_length_um,303867
hoya_bfn,bench_bits_per_cycle,1024
hoya_bfn,bench_cycles,870
hoya_bfn,bench_idle_end_ns,529
hoya_bfn,bench_idle_start_ns,263
hoya_bfn,bench_latency_cycles,18
hoya_bfn,bench_quarter_bits_per_cycle,256
hoya_bfn,bench_quarter_end_ns,568
hoya_bfn,bench_quarter_start_ns,301
hoya_bfn,bench_steady_end_ns,540
hoya_bfn,bench_steady_start_ns,184
hoya_bfn,cell_area_um2,5687.32
hoya_bfn,core_area_um2,88518.2
hoya_bfn,die_area_um2,89969.6
hoya_bfn,excepted_endpoints,84
hoya_bfn,exceptions,18
hoya_bfn,hold_slack_ns,0.008525
hoya_bfn,max_delays_ns,10.8888
hoya_bfn,period_ns,0.8888
hoya_bfn,power_mw,296.246
hoya_bfn,setup_slack_ns,0.026558
hoya_bfn,synth_cells,21568
hoya_bfn,throughput_gbps,1152.12
hoya_bfn,timed_endpoints,65236
hoya_bfn,wire_length_um,330693
