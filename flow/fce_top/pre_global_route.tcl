# Hold margin for the repair after global routing

# Repair hold to FCE_ROUTE_HOLD_SLACK_MARGIN here. In run routed-2 the
# global-route estimate read hold 15 ps better than the extracted layout, so
# a repair to the 15 ps of the other stages left 0.045 ps at sign-off.
set ::env(HOLD_SLACK_MARGIN) $::env(FCE_ROUTE_HOLD_SLACK_MARGIN)
puts "global route: hold repair margin $::env(HOLD_SLACK_MARGIN) ps"

# Repair slew to 25% under the limit here, as the partition does
# (FCE_ROUTE_SLEW_MARGIN there). In run routed-9 the enable of the clock
# gate u_config_distribution/g_partition[3].u_gate, a 94 um net driven by
# one NAND2x1, read 0.357 ns of slew at the slow corner once extracted,
# against 0.32 ns, and failed the top's sign-off; the repair here had
# worked to the limit itself.
set ::env(SLEW_MARGIN) 25
puts "global route: slew repair margin $::env(SLEW_MARGIN)%"

# Leave the scan shift links to the repair after the clock tree. Each joins
# two flops of one clock branch, and in run routed-2 their slack moved by
# under 5 ps from that repair to extraction, so the larger margin would only
# add a buffer to each.
set ::fce_scan_inputs {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend ::fce_scan_inputs $pin
  }
}
set_false_path -hold -to $::fce_scan_inputs
puts "global route: [llength $::fce_scan_inputs] scan inputs left out of the hold repair"
