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

# Repair the scan links that cross from one clock branch to another (from
# one clock gate's registers to another's, or to or from the free ones) to
# FCE_ROUTE_CROSS_LINK_MARGIN, every other endpoint left out. Such a link's
# launch and capture clocks share only the top of the tree, and the
# global-route estimate of the part that they do not share moves once
# extracted: in run routed-8 the partition's link from u_mac/sum_i[0]
# (clock gate u_sum_gate) to u_inverse/u_z5.data_out[2] (u_z5's gate), at
# 90 ps of skew between the branches, read +12.96 ps after this stage's
# repair and +0.06 ps at sign-off, while every other endpoint held by
# +9.2 ps or more.
if {[info exists ::env(FCE_ROUTE_CROSS_LINK_MARGIN)]} {
  # the clock gate, or the clock port, above a register's clock pin
  proc fce_clock_branch {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        return "port:[[lindex [$net getBTerms] 0] getName]"
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return "gate:[$driver getName]"
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }

  # the register whose output reaches a scan input through buffers
  proc fce_link_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        return $inst
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }

  set cross {}
  set cross_names {}
  foreach pin $::fce_scan_inputs {
    set iterm [sta::sta_to_db_pin $pin]
    set capture [$iterm getInst]
    set launch [fce_link_source $iterm]
    if {$launch eq ""} {
      continue
    }
    set from [fce_clock_branch $launch]
    set to [fce_clock_branch $capture]
    if {$from ne "" && $to ne "" && $from ne $to} {
      lappend cross $pin
    }
  }

  # every other endpoint: register data pins, macro inputs, output ports
  set others {}
  foreach pin [all_registers -data_pins] {
    if {$pin ni $cross} {
      lappend others $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend others [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  set_false_path -hold -to $others
  set_false_path -hold -to [all_outputs]
  puts "global route: [llength $cross] scan links cross clock branches, repaired alone to $::env(FCE_ROUTE_CROSS_LINK_MARGIN) ps"

  global_route -start_incremental
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(FCE_ROUTE_CROSS_LINK_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_cross_link_hold.rpt
  unset_path_exceptions -hold -to $others
  unset_path_exceptions -hold -to [all_outputs]
  estimate_parasitics -global_routing
  puts "global route: scan links across clock branches repaired"
  report_worst_slack -min
  report_worst_slack -max
  write_guides $::env(RESULTS_DIR)/route.guide
}

