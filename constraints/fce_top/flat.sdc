# Partition constraints for flat timing

# Read after the top's own SDC of either mode, when the partitions are
# timed from their netlists. The top times them by their Liberty views,
# where these paths and macros do not appear, so the top's SDC leaves them
# out.

# output FIFO, core to sample domain inside each partition
# Bound the Gray pointers and the FIFO words to one core period and leave
# out their hold check, as the partition's own constraints do.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# partition macros, typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_32x46}]
