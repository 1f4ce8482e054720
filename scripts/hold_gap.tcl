# Hold slack from global route to extraction

set start [clock seconds]
proc progress {text} {
  puts "hold gap: [expr {[clock seconds] - $::start}] s, $text"
  flush stdout
}
foreach name {GAP_RESULTS GAP_OUT GAP_BELOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set results $::env(GAP_RESULTS)
foreach file {5_1_grt.odb 5_1_grt.sdc route.guide 6_final.spef} {
  if {![file readable $results/$file]} {
    error "missing file: $results/$file"
  }
}

# read the fast corner and the global-routed database
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $results/5_1_grt.odb
read_sdc $results/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_guides $results/route.guide
estimate_parasitics -global_routing
set_cmd_units -time ps
progress "read 5_1_grt.odb with its guides"

# every hold endpoint under the limit on the estimate
proc slacks {} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000] {
    dict set found [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $found
}
set estimate [slacks]
progress "[dict size $estimate] endpoints under 1 ns on the global-route estimate"

# the same endpoints on the extracted layout
read_spef $results/6_final.spef
set extracted [slacks]
progress "read 6_final.spef"

file mkdir [file dirname $::env(GAP_OUT)]

# Compare the endpoints that the estimate held by less than GAP_BELOW ps,
# scan inputs apart.
set file [open $::env(GAP_OUT) w]
puts $file [join {endpoint kind estimate_ps extracted_ps move_ps} \t]
set moves [dict create scan {} other {}]
dict for {pin before} $estimate {
  if {$before >= $::env(GAP_BELOW) || ![dict exists $extracted $pin]} {
    continue
  }
  set after [dict get $extracted $pin]
  set kind [expr {[string match */SI $pin] ? "scan" : "other"}]
  dict lappend moves $kind [expr {$before - $after}]
  puts $file [join [list $pin $kind [format %.2f $before] [format %.2f $after] [format %.2f [expr {$before - $after}]]] \t]
}
close $file
foreach kind {scan other} {
  set values [lsort -real [dict get $moves $kind]]
  set count [llength $values]
  if {$count == 0} {
    progress "$kind: no endpoint under $::env(GAP_BELOW) ps"
    continue
  }
  progress [format "%s: %d endpoints under %s ps, move median %.1f, 99%% %.1f, 99.9%% %.1f, worst %.1f ps" \
    $kind $count $::env(GAP_BELOW) [lindex $values [expr {$count / 2}]] \
    [lindex $values [expr {min($count - 1, int(0.99 * $count))}]] \
    [lindex $values [expr {min($count - 1, int(0.999 * $count))}]] [lindex $values end]]
}
