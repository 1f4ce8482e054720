name,figure,value
fce_rx,bench_latency_samples,832
fce_rx,bench_mac_latency_cycles,6
fce_rx,bench_rx_msps,122.88
fce_rx,cell_area_um2,5312.19
fce_rx,core_area_um2,22730.8
fce_rx,die_area_um2,23269.7
fce_rx,excepted_endpoints,168
fce_rx,exceptions,12
fce_rx,hold_slack_ns,0.001682
fce_rx,max_delays_ns,1
fce_rx,period_ns,1
fce_rx,power_mw,43.8652
fce_rx,setup_slack_ns,-0.006532
fce_rx,synth_cells,32751
fce_rx,timed_endpoints,18074
fce_rx,wire_length_um,215087
