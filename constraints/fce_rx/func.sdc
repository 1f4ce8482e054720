# Receive partition, functional mode

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# sample clock
create_clock -name sample_clk -period 8138 [get_ports sample_clk]
set_clock_uncertainty -setup 250 [get_clocks sample_clk]
set_clock_uncertainty -hold 8 [get_clocks sample_clk]

# propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls low in sign-off. The flow leaves them free, so that
# shift paths get their hold repair together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10%, because each has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_32x46}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set sample_outside [at_mean_arrival sample_clk]

# Budgets from the top's floorplan. The spectrum, configuration and core
# reset inputs leave top registers at the partition's west end: 105 ps of
# clock-to-output, a buffer and under 40 um of wire come to about 150 ps,
# rounded up to 200 ps. The sample-domain inputs cross up to 430 um from the
# top's west strip, about 0.65 ns, given 1.0 ns. The receive outputs pass one
# port buffer and under 10 um of the east strip before the top's 3.3 ns, so
# they take 3.5 ns. Scan ports add about 5% of the shift period to the top's
# 40%.
#
# Each minimum is what the top launches or captures at the fast corner in
# flat timing, less 15 ps (see the partition port budgets document). The
# core-domain inputs arrived at least 58.6 ps after the reference
# register's early clock, and the top's hold checks beyond the receive
# outputs needed them no later than 26.3 ps before its late clock. The
# sample-domain inputs arrived at least 39.9 ps after it on a rebuild of
# run routed-5, and 25.4 ps (routed-6) and 25.8 ps (routed-7) once the
# top's sample tree had moved, so their minimum of 15 ps keeps 10 ps below
# the latest figure.

# spectrum, configuration and core resets, from top registers at the west edge
set core_inputs [get_ports {core_rst_n core_restart_n spectrum_* config_*}]
set_input_delay {*}$core_outside -max 200 $core_inputs
set_input_delay {*}$core_outside -min 40 $core_inputs

# sample resets and playout strobe, from the top's sample domain
set sample_inputs [get_ports {sample_rst_n sample_restart_n playout_strobe}]
set_input_delay {*}$sample_outside -max 1000 $sample_inputs
set_input_delay {*}$sample_outside -min 15 $sample_inputs

# receive samples, to the port buffers in the top's east strip
set_output_delay {*}$sample_outside -max 3500 [get_ports rx_*]
set_output_delay {*}$sample_outside -min -10 [get_ports rx_*]

# scan chains, bit 0 core and bit 1 sample
set_input_delay {*}$core_outside -max 450 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$sample_outside -max 3662 [get_ports {scan_in[1]}]
set_input_delay {*}$sample_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_outside -max 450 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$sample_outside -max 3662 [get_ports {scan_out[1]}]
set_output_delay {*}$sample_outside -min 0 [get_ports {scan_out[1]}]

# Bound every path between the two asynchronous clocks to one core period
# and leave out its hold check. They are the output FIFO's Gray pointers into
# their synchronisers and the FIFO words that the synchronised write pointer
# qualifies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]

# Time scan enable and test mode in the flow alone, against the core clock.
# Bound their paths by the 10 ns shift period, because they change only
# between shifts and sign-off holds both constant in every mode.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max 450 $test_inputs
  set_input_delay {*}$core_outside -min 0 $test_inputs
  set_max_delay 10000 -from $test_inputs
}
