name,figure,value
fce_rx,bench_latency_samples,832
fce_rx,bench_latency_samples_rx0,832
fce_rx,bench_latency_samples_rx1,832
fce_rx,bench_latency_samples_rx2,832
fce_rx,bench_latency_samples_rx3,832
fce_rx,bench_mac_latency_cycles,6
fce_rx,bench_rx_msps,122.88
fce_rx,cell_area_um2,5069.99
fce_rx,core_area_um2,22730.8
fce_rx,die_area_um2,23269.7
fce_rx,excepted_endpoints,168
fce_rx,exceptions,12
fce_rx,hold_slack_ns,0.010381
fce_rx,max_delays_ns,1
fce_rx,period_ns,1
fce_rx,power_mw,44.5141
fce_rx,setup_slack_ns,0.020572
fce_rx,synth_cells,32663
fce_rx,timed_endpoints,18094
fce_rx,wire_length_um,219766
fce_rx_eco,bench_latency_samples,832
fce_rx_eco,bench_latency_samples_rx0,832
fce_rx_eco,bench_latency_samples_rx1,832
fce_rx_eco,bench_latency_samples_rx2,832
fce_rx_eco,bench_latency_samples_rx3,832
fce_rx_eco,bench_mac_latency_cycles,6
fce_rx_eco,bench_rx_msps,122.88
fce_rx_eco,cell_area_um2,5070.68
fce_rx_eco,core_area_um2,22730.8
fce_rx_eco,die_area_um2,23269.7
fce_rx_eco,excepted_endpoints,172
fce_rx_eco,exceptions,12
fce_rx_eco,hold_slack_ns,0.007394
fce_rx_eco,max_delays_ns,1
fce_rx_eco,period_ns,1
fce_rx_eco,power_mw,44.5246
fce_rx_eco,setup_slack_ns,0.020869
fce_rx_eco,synth_cells,32721
fce_rx_eco,timed_endpoints,18098
fce_rx_eco,wire_length_um,219731
fce_top,bench_latency_samples,832
fce_top,bench_latency_samples_rx0,832
fce_top,bench_latency_samples_rx1,832
fce_top,bench_latency_samples_rx2,832
fce_top,bench_latency_samples_rx3,832
fce_top,bench_mac_latency_cycles,6
fce_top,bench_rx_msps,122.88
fce_top,cell_area_um2,7454.94
fce_top,core_area_um2,133511
fce_top,die_area_um2,134027
fce_top,excepted_endpoints,586
fce_top,exceptions,14
fce_top,hold_slack_ns,0.009738
fce_top,max_delays_ns,1
fce_top,period_ns,1
fce_top,power_mw,244.168
fce_top,setup_slack_ns,0.041488
fce_top,synth_cells,48240
fce_top,timed_endpoints,28240
fce_top,wire_length_um,285822
fce_top_eco,bench_latency_samples,832
fce_top_eco,bench_latency_samples_rx0,832
fce_top_eco,bench_latency_samples_rx1,832
fce_top_eco,bench_latency_samples_rx2,832
fce_top_eco,bench_latency_samples_rx3,832
fce_top_eco,bench_mac_latency_cycles,6
fce_top_eco,bench_rx_msps,122.88
fce_top_eco,cell_area_um2,7457.32
fce_top_eco,core_area_um2,133511
fce_top_eco,die_area_um2,134027
fce_top_eco,excepted_endpoints,586
fce_top_eco,exceptions,14
fce_top_eco,hold_slack_ns,0.009033
fce_top_eco,max_delays_ns,1
fce_top_eco,period_ns,1
fce_top_eco,power_mw,244.174
fce_top_eco,setup_slack_ns,0.041416
fce_top_eco,synth_cells,48180
fce_top_eco,timed_endpoints,28248
fce_top_eco,wire_length_um,286250
fce_top_eco2,bench_latency_samples,832
fce_top_eco2,bench_latency_samples_rx0,832
fce_top_eco2,bench_latency_samples_rx1,832
fce_top_eco2,bench_latency_samples_rx2,832
fce_top_eco2,bench_latency_samples_rx3,832
fce_top_eco2,bench_mac_latency_cycles,6
fce_top_eco2,bench_rx_msps,122.88
fce_top_eco2,cell_area_um2,7457.32
fce_top_eco2,core_area_um2,133511
fce_top_eco2,die_area_um2,134027
fce_top_eco2,excepted_endpoints,586
fce_top_eco2,exceptions,14
fce_top_eco2,hold_slack_ns,0.009033
fce_top_eco2,max_delays_ns,1
fce_top_eco2,period_ns,1
fce_top_eco2,power_mw,244.217
fce_top_eco2,setup_slack_ns,0.041416
fce_top_eco2,synth_cells,48180
fce_top_eco2,timed_endpoints,28248
fce_top_eco2,wire_length_um,286250
