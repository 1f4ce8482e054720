# Caminha-FCE top level, functional mode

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

# Derate the kit macros by 10%, because each has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set sample_outside [at_mean_arrival sample_clk]

# transmit samples, west edge
set transmit [get_ports {tx_valid tx*_i* tx*_q*}]
set_input_delay {*}$sample_outside -max 3700 $transmit
set_input_delay {*}$sample_outside -min 0 $transmit

# receive samples, east edge
set receive [get_ports {rx*_valid rx*_i* rx*_q*}]
set_output_delay {*}$sample_outside -max 3300 $receive
set_output_delay {*}$sample_outside -min 0 $receive

# packets, north edge
set packet [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 500 $packet
set_input_delay {*}$core_outside -min 0 $packet
set_output_delay {*}$core_outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# scan chains, even bits core and odd bits sample
set core_chains [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set sample_chains [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set_input_delay {*}$core_outside -max 400 $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set_input_delay {*}$sample_outside -max 3256 $sample_chains
set_input_delay {*}$sample_outside -min 0 $sample_chains
set core_chains [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set sample_chains [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set_output_delay {*}$core_outside -max 400 $core_chains
set_output_delay {*}$core_outside -min 0 $core_chains
set_output_delay {*}$sample_outside -max 3256 $sample_chains
set_output_delay {*}$sample_outside -min 0 $sample_chains

# Leave out the setup check on the chains' ports in this mode. Every scan
# flop's SE pin is driven by scan_en (the floorplan check traces each one on
# the placed partition and the placed top), and scan_en is held low here, so no data from scan_in reaches a register
# and scan_out carries no result. The shift mode times these paths at the
# shift period. The hold check stays, so that the flow repairs these paths
# for shift as well.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# The reset pins are asynchronous. Bound their paths into the reset
# synchronisers (and through the test-mode bypass) to one core period, and
# leave out the hold check, which the two-flop release makes moot.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n sample_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n}]

# Bound the sample-to-core paths to one core period and leave out their hold
# check. They are the toggle and the restart register into their
# synchronisers and the held sample that the synchronised toggle captures.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]

# Time scan enable and test mode in the flow alone, against the core clock.
# Bound their paths by the 10 ns shift period, because they change only
# between shifts and sign-off holds both constant in every mode. Their paths
# into the sample domain have no hold check, as for a crossing.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max 400 $test_inputs
  set_input_delay {*}$core_outside -min 0 $test_inputs
  set_max_delay 10000 -from $test_inputs
  set_false_path -hold -from $test_inputs -to [get_clocks sample_clk]
}
