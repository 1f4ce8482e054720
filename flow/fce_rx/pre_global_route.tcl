# Slew margin for the repair after global routing

# Repair slew to FCE_ROUTE_SLEW_MARGIN percent under the limit. In run
# routed-3 the repair worked to the limit itself, and 28 pins of the inverse
# transform's narrow rotator read up to 0.334 ns once extracted, against the
# fast corner's 0.32 ns. With a margin of 10% a later route read 0.339 ns on
# one net of the multiplier, a placement buffer that drives 45 loads 25 um
# away, so the margin is now 25%.
set ::env(SLEW_MARGIN) $::env(FCE_ROUTE_SLEW_MARGIN)
puts "global route: slew repair margin $::env(SLEW_MARGIN)%"

# Leave the scan shift links to their own repair after this one
# (flow/post_global_route.tcl).
set ::fce_scan_inputs {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend ::fce_scan_inputs $pin
  }
}
set_false_path -hold -to $::fce_scan_inputs
puts "global route: [llength $::fce_scan_inputs] scan inputs left out of the hold repair"
