# Scan inputs back into the hold checks, and their repair on the routed
# estimate

# Take the exception off before the stage writes its constraints, so that it
# reaches neither the later stages nor sign-off's view of the flow.
unset_path_exceptions -hold -to $::fce_scan_inputs
puts "global route: hold checks on [llength $::fce_scan_inputs] scan inputs restored"

# Repair the scan shift links once more, to FCE_ROUTE_SCAN_HOLD_MARGIN on
# the global-route estimate. In run routed-4 the links, repaired to 10 ps
# after the tree on placement parasitics, ended with 170 endpoints under
# 10 ps at the fast corner and the worst at +1.32 ps. The other endpoints
# already hold by the stage's own margin, so this round touches the links
# alone.
if {[info exists ::env(FCE_ROUTE_SCAN_HOLD_MARGIN)]} {
  estimate_parasitics -global_routing
  puts "global route: scan links before their repair"
  report_worst_slack -min
  global_route -start_incremental
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(FCE_ROUTE_SCAN_HOLD_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_hold.rpt
  estimate_parasitics -global_routing
  puts "global route: scan links repaired to $::env(FCE_ROUTE_SCAN_HOLD_MARGIN) ps"
  report_worst_slack -min
  report_worst_slack -max
  write_guides $::env(RESULTS_DIR)/route.guide
}
