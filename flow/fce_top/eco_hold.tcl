# Hold ECO on the routed top

set start $::env(FCE_ECO_START)
set margin $::env(FCE_ECO_HOLD_MARGIN)
set buffer_cell $::env(FCE_ECO_HOLD_BUFFER)
set results $::env(RESULTS_DIR)

# read the routed top as the flow left it, with its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $start/6_final.spef
}

proc worst_hold {} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack]
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
puts "hold ECO: worst hold before [format %.2f [worst_hold]] ps at the fast corner"

# Put one buffer ahead of each endpoint that holds by less than the margin,
# then time again. The new nets have no parasitics yet, which leaves their
# delay a little short, so sign-off on the extracted layout has the last
# word.
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set added {}
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [$inst getLocation]
    set dbu [$block getDbUnitsPerMicron]
    set index [llength $added]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    lappend added [list eco_hold_$index $name [format %.2f [sta::time_sta_ui [$end slack]]]]
  }
  puts "hold ECO: round $round, [llength $ends] endpoints under $margin ps"
}
foreach item $added {
  puts "hold ECO: [lindex $item 0] ahead of [lindex $item 1] (slack [lindex $item 2] ps)"
}
puts "hold ECO: [llength $added] buffers, worst hold now [format %.2f [worst_hold]] ps before routing"
report_worst_slack -max -digits 2

# Place the buffers among the routed cells, a site clear of any neighbour.
# Every other cell is locked meanwhile, because a cell that moves loses the
# access points of its routed pins. In run routed-4 a buffer placed against
# other cells made the router route again the scan-enable net of a
# neighbour, and a scan flop of that net 13 rows away was left with no
# access point (DRT-1231).
set buffers {}
set locked {}
foreach inst [$block getInsts] {
  if {[string match *eco_hold_* [$inst getName]]} {
    lappend buffers $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $buffers] != [llength $added]} {
  error "hold ECO: [llength $buffers] buffers in the database, [llength $added] inserted"
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances [get_cells [lmap item $added {lindex $item 0}]] -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute the nets that the buffers cut, and the small nets of any cell
# that a buffer still abuts, whose pins can lose their access points to it
# (DRT-1231). A net of more than eight pins is left as it was routed.
set rerouted {}
foreach buffer $buffers {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
  set box [$buffer getBBox]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - 1 || [$other xMin] > [$box xMax] + 1 ||
        [$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] <= 8} {
        dict set rerouted [$net getName] $net
      }
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold ECO: [dict size $rerouted] nets to route again"
global_route -end_incremental

set route_args {-droute_end_iter 20 -verbose 1}
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
# The router can stop on a pin that has lost its access point (DRT-1231),
# on a net that the ECO did not touch but global routing moved. In the make
# run of commit e0d0787 that was the SE pin of a scan flop on a 30-pin
# scan-enable net, with and without the neighbours' nets routed again. The
# router then routes again, up to four times, with the wires of each such
# pin's net and of its cell's other nets destroyed, as the pins named in
# this run's log give them.
set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
set seen {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt > 4 || ![string match *DRT-1231* $message]} {
    error "hold ECO: detailed routing failed ($message)"
  }
  set file [open $log]
  set text [read $file]
  close $file
  set destroyed 0
  global_route -start_incremental
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    if {$pin in $seen} {
      continue
    }
    lappend seen $pin
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "hold ECO: no instance for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "hold ECO: $pin has no access point, its cell's nets are routed again"
  }
  global_route -end_incremental
  if {$destroyed == 0} {
    error "hold ECO: detailed routing failed on pins already routed again ($message)"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect

# write the changed layout as the stage before the final report
write_db $results/6_1_fill.odb
file copy -force $results/5_eco_start.sdc $results/6_1_fill.sdc
puts "hold ECO: wrote $results/6_1_fill.odb"
