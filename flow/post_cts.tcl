# Timing repair after the clock tree

# place the tree's leaf buffers at their sinks where the level asks for it
if {[info exists ::env(FCE_CLOCK_LEAF_REACH)]} {
  source $::env(FCE_FLOW_DIR)/clock_leaves.tcl
}

# Tap each memory's clock gate further up its branch, judged on the
# propagated tree
set ::clock_tree_built 1
read_sdc $::env(FCE_FLOW_SDC)
estimate_parasitics -placement
source $::env(FCE_FLOW_DIR)/macro_clock_lead.tcl
estimate_parasitics -placement

# Read the constraints again with the tree built, so that every port budget
# counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FCE_FLOW_SDC)
estimate_parasitics -placement

# Stitch the scan chains again along the clock tree
source $::env(FCE_FLOW_DIR)/scan_insert.tcl
fce_scan::restitch
estimate_parasitics -placement

# Leave the scan shift links out of the first repair and repair them alone
# to FCE_SCAN_HOLD_MARGIN after it, as at the top.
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
