# Timing repair after the clock tree

# place the tree's leaf buffers at their sinks where the level asks for it
if {[info exists ::env(FCE_CLOCK_LEAF_REACH)]} {
  source $::env(FCE_FLOW_DIR)/clock_leaves.tcl
}

# Read the constraints again with the tree built, so that every port budget
# counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FCE_FLOW_SDC)
estimate_parasitics -placement

# repair setup and hold at both corners
repair_timing_helper

# legalise the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
