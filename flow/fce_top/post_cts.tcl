# Top-level timing repair after the clock tree

# Give a register that the tree builder hung on a trunk net a leaf buffer
# of its own (flow/trunk_registers.tcl)
source $::env(FCE_FLOW_DIR)/trunk_registers.tcl

# Tap each memory's clock gate further up its branch (flow/macro_clock_lead.tcl)
source $::env(FCE_FLOW_DIR)/macro_clock_lead.tcl

# Estimate the changed clock nets before the constraints are read, because
# the port budgets take their reference register from the arrivals at that
# point.
estimate_parasitics -placement

# Read the constraints again with the tree built, so that every port budget
# counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FCE_FLOW_SDC)
estimate_parasitics -placement

# Hang the clock gates on the register tree (flow/clock_gate_taps.tcl),
# timed on the propagated tree, and read the constraints again, since the
# gated registers' arrivals count in the mean.
source $::env(FCE_FLOW_DIR)/clock_gate_taps.tcl
set ::clock_tree_built 1
read_sdc $::env(FCE_FLOW_SDC)
estimate_parasitics -placement

# Stitch the scan chains again along the clock tree
source $::env(FCE_FLOW_DIR)/scan_insert.tcl
fce_scan::restitch
estimate_parasitics -placement

# Repair the scan shift links to a margin of their own. A shift link joins
# one flop's QN to the next flop's SI on the same clock branch, and in run
# routed-2 its hold slack moved by under 5 ps from this repair to
# extraction, so the margin of the other paths would add a buffer to nearly
# every link. The links are left out of the first repair and repaired alone
# to FCE_SCAN_HOLD_MARGIN after it.
set scan_inputs {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend scan_inputs $pin
  }
}
set_false_path -hold -to $scan_inputs
puts "post-CTS repair: [llength $scan_inputs] scan inputs held for their own repair"

# repair setup and hold at both corners
repair_timing_helper

# repair the scan shift links
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(FCE_SCAN_HOLD_MARGIN) -verbose

# legalise the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
