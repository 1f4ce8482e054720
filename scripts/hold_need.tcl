# Hold need by path class

set start [clock seconds]
proc progress {text} {
  puts "hold need: [expr {[clock seconds] - $::start}] s, $text"
  flush stdout
}
proc fail {text} {
  puts "hold need: FAIL, $text"
  exit 1
}
proc require {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "no $what at $path"
  }
  return $path
}

# check the inputs
foreach name {HOLD_LEVEL HOLD_ODB HOLD_OUT CORNERS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database [require $::env(HOLD_ODB) database]
set stage [file rootname [file tail $database]]
set level $::env(HOLD_LEVEL)
set sdc [expr {[info exists ::env(HOLD_SDC)] && $::env(HOLD_SDC) ne "" ? $::env(HOLD_SDC) : "[file rootname $database].sdc"}]
require $sdc constraints
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne ""} {
  require $spef parasitics
}

# Time hold at the fast corner, unless HOLD_CORNER names another of the
# flow's corners.
set corner [expr {[info exists ::env(HOLD_CORNER)] && $::env(HOLD_CORNER) ne "" ? $::env(HOLD_CORNER) : "fast"}]
if {$corner ni $::env(CORNERS)} {
  fail "corner $corner is not one of the flow's corners ($::env(CORNERS))"
}

# Count the surplus from 5 ps of hold slack, or from HOLD_AIM ps.
set aim [expr {[info exists ::env(HOLD_AIM)] && $::env(HOLD_AIM) ne "" ? $::env(HOLD_AIM) : 5.0}]
if {![string is double -strict $aim]} {
  fail "HOLD_AIM reads '$aim', not a slack in ps"
}
progress "$level, $stage, corner $corner"

# read every corner of the flow
if {[file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
suppress_msg 1212
define_corners {*}$::env(CORNERS)
foreach library_corner $::env(CORNERS) {
  set variable [string toupper $library_corner]_LIB_FILES
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  foreach library $::env($variable) {
    read_liberty -corner $library_corner [require $library library]
  }
}
progress "read the libraries of corners $::env(CORNERS)"

# read the database and its constraints
read_db $database
if {[ord::get_db_block] eq "NULL"} {
  fail "$database holds no design"
}
set design [[ord::get_db_block] getName]
if {$design ne $level} {
  fail "$database holds $design, not $level"
}
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, as the flow's tree stage does, since the
# platform's default gives the tree over twice its routed delay.
set_wire_rc -clock -layer M5

# Stop on a macro without a timing view, whose pins would end no path.
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] && [[sta::find_instance [$instance getName]] liberty_cell] eq "NULL"} {
    fail "[$instance getName] ([$master getName]) has no timing view"
  }
}

# time the built tree and the removal checks, as sign-off does
set sta_recovery_removal_checks_enabled 1
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_cmd_units -time ps
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
progress "read $database, [file tail $sdc], parasitics $parasitics"

# Find the buffers of the flow's hold repair. repair_timing -hold names each
# one hold<N> in the module where it is placed, after the clock tree and
# again after global routing. The pattern of get_cells -hierarchical
# matches the whole path, so the leaf name is checked here, and registers
# of the design named hold keep a suffix from synthesis.
proc is_hold {cell} {
  return [expr {[$cell is_leaf] && [regexp {(^|/)hold\d+$} [get_full_name $cell]] && [get_property $cell is_buffer]}]
}
set hold_buffers {}
foreach cell [get_cells -quiet -hierarchical *hold*] {
  if {[is_hold $cell]} {
    dict set hold_buffers $cell 1
  }
}
progress "[dict size $hold_buffers] hold buffers"

proc output_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# Sort the instances that end a path: registers, clock gates, memories and
# hardened blocks. Every other pin passes its data on.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers $cell 1
}
set instance_kind {}
proc kind {instance} {
  if {[dict exists $::instance_kind $instance]} {
    return [dict get $::instance_kind $instance]
  }
  set master [[sta::sta_to_db_inst $instance] getMaster]
  if {[dict exists $::hold_buffers $instance]} {
    set kind hold
  } elseif {[$master isBlock]} {
    set kind [expr {[string match fake* [$master getName]] ? "sram" : "block"}]
  } elseif {[get_property $instance is_clock_gate]} {
    set kind gate
  } elseif {[dict exists $::registers $instance]} {
    set kind register
  } else {
    set kind logic
  }
  dict set ::instance_kind $instance $kind
  return $kind
}

# Follow a driver to the endpoints that it feeds, through further hold
# buffers and through logic.
set fed {}
proc endpoints {driver} {
  if {[dict exists $::fed $driver]} {
    return [dict get $::fed $driver]
  }
  dict set ::fed $driver {}
  set found {}
  set loads [$driver connected_pin_iterator]
  while {[$loads has_next]} {
    set pin [$loads next]
    if {$pin eq $driver} {
      continue
    }
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] ne "input"} {
        dict set found $pin 1
      }
      continue
    }
    if {![$pin is_leaf] || ![$pin is_load]} {
      continue
    }
    set instance [$pin instance]
    set kind [kind $instance]
    if {$kind ne "logic" && $kind ne "hold"} {
      dict set found $pin 1
      continue
    }
    foreach output [output_pin $instance] {
      foreach end [endpoints $output] {
        dict set found $end 1
      }
    }
  }
  $loads finish
  set found [dict keys $found]
  dict set ::fed $driver $found
  return $found
}

# collect the endpoints of each hold buffer
set buffer_ends {}
set all_ends {}
dict for {cell unused} $hold_buffers {
  set ends {}
  foreach output [output_pin $cell] {
    set ends [concat $ends [endpoints $output]]
  }
  dict set buffer_ends $cell $ends
  foreach end $ends {
    dict set all_ends $end 1
  }
}
progress "the hold buffers feed [dict size $all_ends] endpoints"

# Take the worst hold path to each endpoint over every corner. The path ends
# of one find_timing_paths call are freed by the next call, so the classes
# are settled before any other path is searched.
set worst {}
if {[dict size $all_ends]} {
  set paths [find_timing_paths -path_delay min -to [dict keys $all_ends] \
    -group_path_count [expr {10 * [dict size $all_ends]}] -endpoint_path_count 1]
  foreach end $paths {
    set pin [$end pin]
    if {![dict exists $worst $pin] || [$end slack] < [[dict get $worst $pin] slack]} {
      dict set worst $pin $end
    }
  }
}
progress "found hold paths to [dict size $worst] endpoints"

# Take the nearest clock gate along a clock path, or none where the branch
# is free.
proc gate_on {pins} {
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [$pin instance]
    if {[kind $instance] eq "gate" && [get_property $pin direction] eq "output"} {
      return $instance
    }
  }
  return ""
}

# classes in order of precedence
set classes {
  "scan shift"
  "SRAM inputs"
  "partition inputs"
  "level ports"
  "crossings"
  "gated vs free"
  "gated vs gated"
  "same branch"
  "no hold check"
}

proc classify {pin} {
  if {[$pin is_top_level_port]} {
    return "level ports"
  }
  set kind [kind [$pin instance]]
  if {$kind eq "sram"} {
    return "SRAM inputs"
  }
  if {$kind eq "block"} {
    return "partition inputs"
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return "scan shift"
  }
  if {![dict exists $::worst $pin]} {
    return "no hold check"
  }
  set end [dict get $::worst $pin]
  set data [[$end path] pins]
  set start_pin [get_property $end startpoint]
  if {[$start_pin is_top_level_port]} {
    return "level ports"
  }
  set launch_clock [get_property $end startpoint_clock]
  set capture_clock [get_property $end endpoint_clock]
  if {$launch_clock ni {"" NULL} && $capture_clock ni {"" NULL}
      && [get_name $launch_clock] ne [get_name $capture_clock]} {
    return "crossings"
  }

  # The data path lists its pins from the endpoint back to the clock
  # source, so the launch branch follows the start pin.
  set launch_gate [gate_on [lrange $data [expr {[lsearch -exact $data $start_pin] + 1}] end]]
  set capture_path [$end target_clk_path]
  set capture_gate [expr {$capture_path eq "NULL" ? "" : [gate_on [$capture_path pins]]}]
  if {$launch_gate eq $capture_gate} {
    return "same branch"
  }
  if {$launch_gate eq "" || $capture_gate eq ""} {
    return "gated vs free"
  }
  return "gated vs gated"
}

# classify every endpoint
set end_class {}
dict for {pin unused} $all_ends {
  dict set end_class $pin [classify $pin]
}

# Put each buffer in the class of most of its endpoints. On a tie, take the
# class of the worst hold slack, then the earlier class.
set buffer_class {}
dict for {cell ends} $buffer_ends {
  set votes {}
  set slacks {}
  foreach end $ends {
    set class [dict get $end_class $end]
    dict incr votes $class
    set slack [expr {[dict exists $worst $end] ? [[dict get $worst $end] slack] : 1e30}]
    if {![dict exists $slacks $class] || $slack < [dict get $slacks $class]} {
      dict set slacks $class $slack
    }
  }
  set chosen "no hold check"
  set most 0
  set chosen_slack 1e30
  foreach class $classes {
    if {![dict exists $votes $class]} {
      continue
    }
    set count [dict get $votes $class]
    set slack [dict get $slacks $class]
    if {$count > $most || ($count == $most && $slack < $chosen_slack)} {
      set chosen $class
      set most $count
      set chosen_slack $slack
    }
  }
  dict set buffer_class $cell $chosen
}
set counts {}
dict for {cell class} $buffer_class {
  dict incr counts $class
}
progress "sorted the endpoints into [llength [lsort -unique [dict values $end_class]]] classes"

# Name a clock branch by its nearest gate, or as the free branch from its
# clock source.
proc branch {pins} {
  if {![llength $pins]} {
    return -
  }
  set gate [gate_on $pins]
  if {$gate ne ""} {
    return [get_full_name $gate]
  }
  return "free from [get_full_name [lindex $pins end]]"
}

# Read one path of report_checks -format full. Every line between the
# header and the slack must be one that is known here.
proc read_report {block} {
  set values [dict create input_delay 0.0 output_delay 0.0 uncertainty 0.0 crpr 0.0 data 0.0]
  set section launch
  foreach line [split $block \n] {
    if {![regexp {^\s*(-?[0-9.]+)?\s+(-?[0-9.]+)\s+([\^v] )?(.*\S)\s*$} $line -> delay time mark label]} {
      continue
    }
    if {$section eq "launch"} {
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $label]} {
        dict set values launch_edge $time
      } elseif {[string match "clock network delay *" $label]} {
        dict set values launch_network $delay
      } elseif {$label eq "input external delay"} {
        dict set values input_delay $delay
      } elseif {$label eq "data arrival time"} {
        dict set values arrival $time
        set section capture
      } elseif {$mark ne "" && $delay ne ""} {
        dict set values data [expr {[dict get $values data] + $delay}]
      } else {
        return [list error "unread line '$line'"]
      }
    } elseif {$section eq "capture"} {
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $label]} {
        dict set values capture_edge $time
      } elseif {[string match "clock network delay *" $label]} {
        dict set values capture_network $delay
      } elseif {$label eq "clock uncertainty"} {
        dict set values uncertainty $delay
      } elseif {$label eq "clock reconvergence pessimism"} {
        dict set values crpr $delay
      } elseif {$label eq "library hold time"} {
        dict set values margin $delay
        dict set values hold $delay
      } elseif {$label eq "output external delay"} {
        dict set values margin $delay
        dict set values output_delay $delay
      } elseif {$label eq "data required time"} {
        dict set values required $time
        set section summary
      } elseif {$mark ne "" && $delay eq ""} {
        continue
      } else {
        return [list error "unread line '$line'"]
      }
    } elseif {[string match "slack *" $label]} {
      dict set values slack $time
    } elseif {$label ni {"data required time" "data arrival time"}} {
      return [list error "unread line '$line'"]
    }
  }
  foreach key {launch_edge arrival capture_edge capture_network margin required slack} {
    if {![dict exists $values $key]} {
      return [list error "no $key in the report"]
    }
  }
  if {![dict exists $values launch_network]} {
    dict set values launch_network 0.0
  }
  return $values
}

# Break the worst hold path to a pin down into its parts. This OpenROAD's
# PathEnd has no method for the launch clock arrival, the uncertainty or the
# reconvergence credit, so these come from the path's report, and the report
# must agree with the methods to 0.01 ps.
proc decompose {pin} {
  set end ""
  foreach candidate [find_timing_paths -corner $::corner -path_delay min -to $pin -endpoint_path_count 1] {
    if {$end eq "" || [$candidate slack] < [$end slack]} {
      set end $candidate
    }
  }
  if {$end eq ""} {
    return {}
  }
  set start_pin [get_property $end startpoint]
  set method [dict create \
    slack [expr {[$end slack] * 1e12}] \
    margin [expr {[$end margin] * 1e12}] \
    arrival [expr {[$end data_arrival_time] * 1e12}] \
    required [expr {[$end data_required_time] * 1e12}] \
    capture_network [expr {[$end target_clk_delay] * 1e12}]]
  set clock_skew [expr {[$end clk_skew] * 1e12}]
  set check [$end is_check]
  set row [dict create startpoint [get_full_name $start_pin] launch_branch - capture_branch -]

  # sum the hold buffers' own delays
  set buffer_delay 0.0
  set buffers 0
  set previous 0.0
  foreach point [get_property $end points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$point_pin is_top_level_port] && [get_property $point_pin direction] eq "output"
        && [is_hold [$point_pin instance]]} {
      set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
      incr buffers
    }
    set previous $arrival
  }
  dict set row buffer_delay $buffer_delay
  dict set row buffers $buffers

  # name the clock branches
  if {![$start_pin is_top_level_port]} {
    set data [[$end path] pins]
    dict set row launch_branch [branch [lrange $data [expr {[lsearch -exact $data $start_pin] + 1}] end]]
  }
  set capture_path [$end target_clk_path]
  if {$capture_path ne "NULL"} {
    dict set row capture_branch [branch [$capture_path pins]]
  }

  # read the same path's report
  sta::redirect_string_begin
  set failed [catch {report_checks -path_delay min -corner $::corner -to $pin -format full -digits 4} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "report_checks to [get_full_name $pin]: $message"
  }
  set values ""
  set problem "no path in the report"
  foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    set read [read_report $block]
    if {[dict exists $read error]} {
      set problem [dict get $read error]
    } elseif {abs([dict get $read slack] - [dict get $method slack]) < 0.01} {
      set values $read
      break
    }
  }
  if {$values eq ""} {
    dict set row error "$problem\n$text"
    return $row
  }

  # check the report against the methods
  set launch [expr {[dict get $values launch_edge] + [dict get $values launch_network]}]
  set capture [expr {[dict get $values capture_edge] + [dict get $values capture_network]}]
  set sums [dict create \
    arrival [expr {$launch + [dict get $values input_delay] + [dict get $values data]}] \
    required [expr {$capture + [dict get $values uncertainty] + [dict get $values crpr] + [dict get $values margin]}]]
  foreach key {slack margin arrival required capture_network} {
    if {abs([dict get $values $key] - [dict get $method $key]) >= 0.01} {
      dict set row error "$key reads [dict get $values $key] ps in the report, [dict get $method $key] ps from PathEnd\n$text"
      return $row
    }
  }
  foreach key {arrival required} {
    if {abs([dict get $values $key] - [dict get $sums $key]) >= 0.01} {
      dict set row error "$key [dict get $values $key] ps is not the sum of its parts, [dict get $sums $key] ps\n$text"
      return $row
    }
  }
  if {$check && ![$start_pin is_top_level_port]} {
    set skew_sum [expr {[dict get $values launch_network] - [dict get $values capture_network] + [dict get $values crpr] - [dict get $values uncertainty]}]
    if {abs($clock_skew - $skew_sum) >= 0.01} {
      dict set row error "PathEnd clk_skew reads $clock_skew ps, the report's parts $skew_sum ps\n$text"
      return $row
    }
  }

  dict set row slack [dict get $values slack]
  dict set row launch $launch
  dict set row capture $capture
  dict set row skew [expr {$capture - $launch}]
  dict set row credit [expr {-[dict get $values crpr]}]
  dict set row uncertainty [dict get $values uncertainty]
  dict set row hold [expr {[dict exists $values hold] ? [dict get $values hold] : "-"}]
  dict set row budget [expr {[$start_pin is_top_level_port] ? [dict get $values input_delay] : [dict get $values output_delay]}]
  dict set row data [dict get $values data]
  return $row
}

# Keep a broken-down path, or log why it could not be read.
set unread 0
set pathless {}
proc keep {rows_name pin row what} {
  upvar 1 $rows_name rows
  if {![llength $row]} {
    dict incr ::pathless $what
    return
  }
  if {[dict exists $row error]} {
    incr ::unread
    puts "hold need: could not read the hold path to [get_full_name $pin] $what: [dict get $row error]"
    return
  }
  dict set rows $pin $row
}

# break down the paths as built
set checked {}
dict for {pin class} $end_class {
  if {$class ne "no hold check"} {
    lappend checked $pin
  }
}
set built {}
set done 0
foreach pin $checked {
  keep built $pin [decompose $pin] "as built"
  if {[incr done] % 2000 == 0} {
    progress "broke down $done of [llength $checked] paths as built"
  }
}
progress "broke down [dict size $built] paths as built, at corner $corner"

# Sample the repaired endpoints of each class, those with a hold buffer on
# their worst path as built: the ones with the largest hold buffer delay,
# then more spread evenly over the rest of the class.
set largest 15
set spread 15
set sample {}
foreach class $classes {
  set delays {}
  dict for {pin class_of_pin} $end_class {
    if {$class_of_pin eq $class && [dict exists $built $pin] && [dict get $built $pin buffers]} {
      lappend delays [list $pin [dict get $built $pin buffer_delay]]
    }
  }
  set delays [lsort -real -decreasing -index 1 $delays]
  foreach item [lrange $delays 0 [expr {$largest - 1}]] {
    dict set sample [lindex $item 0] largest
  }
  set rest [lrange $delays $largest end]
  set picks [expr {min($spread, [llength $rest])}]
  for {set i 0} {$i < $picks} {incr i} {
    set index [expr {int(($i + 0.5) * [llength $rest] / $picks)}]
    dict set sample [lindex $rest $index 0] spread
  }
}
progress "sampled [dict size $sample] endpoints"

# time the design with the buffers on placement estimates
estimate_parasitics -placement
set estimated {}
if {[llength $checked]} {
  foreach end [find_timing_paths -corner $corner -path_delay min -to $checked \
      -group_path_count [expr {10 * [llength $checked]}] -endpoint_path_count 1] {
    set pin [$end pin]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $estimated $pin] || $slack < [dict get $estimated $pin]} {
      dict set estimated $pin $slack
    }
  }
}
progress "timed [dict size $estimated] endpoints with the buffers on placement estimates"

# Remove the hold buffers. Given no instance, or names that match none,
# remove_buffers takes out every buffer of the design, clock tree included,
# so the list must be whole before it is called.
set names {}
dict for {cell unused} $hold_buffers {
  lappend names [get_full_name $cell]
}
set hold_count [llength $names]
set kept 0
if {$hold_count} {
  set matched [lsort [lmap cell [get_cells -quiet $names] {get_full_name $cell}]]
  if {$matched ne [lsort $names]} {
    fail "get_cells matches [llength $matched] instances for the [llength $names] hold buffer names"
  }
  set instances_before [llength [[ord::get_db_block] getInsts]]
  remove_buffers {*}$names
  set hold_buffers {}
  set instances_after [llength [[ord::get_db_block] getInsts]]
  foreach cell [get_cells -quiet -hierarchical *hold*] {
    if {[is_hold $cell]} {
      incr kept
    }
  }
  if {$instances_before - $instances_after != $hold_count - $kept} {
    fail "remove_buffers took out [expr {$instances_before - $instances_after}] instances for [expr {$hold_count - $kept}] hold buffers"
  }
}
progress "removed [expr {$hold_count - $kept}] of $hold_count hold buffers, $kept kept"

# break down the paths without the buffers on placement estimates
estimate_parasitics -placement
set removed {}
set done 0
foreach pin $checked {
  keep removed $pin [decompose $pin] "without the hold buffers"
  if {[incr done] % 2000 == 0} {
    progress "broke down $done of [llength $checked] paths without the buffers"
  }
}
progress "broke down [dict size $removed] paths without the hold buffers"

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return -
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}
proc ps {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  return [format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]]
}

# sum up each class
set summary {}
foreach class $classes {
  set endpoints 0
  set figures [dict create need {} built_need {} skew {} credit {} built_skew {} hold {} built {} buffer_delay {} added {} surplus {}]
  set delay_sum 0.0
  set needed_sum 0.0
  dict for {pin class_of_pin} $end_class {
    if {$class_of_pin ne $class} {
      continue
    }
    incr endpoints
    if {![dict exists $built $pin] || ![dict get $built $pin buffers]
        || ![dict exists $removed $pin] || ![dict exists $estimated $pin]} {
      continue
    }
    set as_built [dict get $built $pin]
    set without [dict get $removed $pin]
    set surplus [expr {[dict get $as_built slack] - $aim}]
    set buffer_delay [dict get $as_built buffer_delay]
    dict lappend figures need [expr {-[dict get $without slack]}]
    dict lappend figures built_need [expr {$buffer_delay - [dict get $as_built slack]}]
    dict lappend figures skew [dict get $without skew]
    dict lappend figures credit [dict get $without credit]
    dict lappend figures built_skew [dict get $as_built skew]
    if {[dict get $without hold] ne "-"} {
      dict lappend figures hold [dict get $without hold]
    }
    dict lappend figures built [dict get $as_built slack]
    dict lappend figures buffer_delay $buffer_delay
    dict lappend figures added [expr {[dict get $estimated $pin] - [dict get $without slack]}]
    dict lappend figures surplus $surplus
    set delay_sum [expr {$delay_sum + $buffer_delay}]
    set needed_sum [expr {$needed_sum + max(0.0, min($buffer_delay, $buffer_delay - $surplus))}]
  }
  if {![dict exists $counts $class] && !$endpoints} {
    continue
  }
  set needs [dict get $figures need]
  lappend summary [list $class \
    [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}] \
    $endpoints [llength $needs] \
    [ps [median $needs]] [ps [expr {[llength $needs] ? [tcl::mathfunc::max {*}$needs] : "-"}]] \
    [ps [median [dict get $figures built_need]]] \
    [ps [median [dict get $figures skew]]] [ps [median [dict get $figures credit]]] \
    [ps [median [dict get $figures built_skew]]] \
    [ps [median [dict get $figures hold]]] [ps [median [dict get $figures built]]] \
    [ps [median [dict get $figures buffer_delay]]] [ps [median [dict get $figures added]]] \
    [ps [median [dict get $figures surplus]]] \
    [expr {$delay_sum > 0 ? [format %.0f [expr {100.0 * $needed_sum / $delay_sum}]] : "-"}]]
}

# write the tables
set out $::env(HOLD_OUT)
file mkdir [file dirname $out]
set columns {class buffers endpoints repaired need_median_ps need_worst_ps built_need_median_ps skew_median_ps credit_median_ps built_skew_median_ps
  library_hold_median_ps built_slack_median_ps buffer_delay_median_ps added_median_ps surplus_median_ps needed_pct}
set table [open $out.tsv w]
puts $table [join [concat level stage $columns] \t]
foreach row $summary {
  puts $table [join [concat [list $level $stage] $row] \t]
}
close $table

set path_columns {class pick endpoint startpoint buffers buffer_delay built_slack estimated_slack removed_slack
  built_need added surplus launch capture skew built_skew crpr_credit uncertainty library_hold budget data launch_branch capture_branch}
set table [open $out.paths.tsv w]
puts $table [join [concat level stage $path_columns] \t]
set examples {}
foreach class $classes {
  dict for {pin pick} $sample {
    if {[dict get $end_class $pin] ne $class || ![dict exists $removed $pin] || ![dict exists $estimated $pin]} {
      continue
    }
    set as_built [dict get $built $pin]
    set without [dict get $removed $pin]
    set row [list $class $pick [get_full_name $pin] [dict get $without startpoint] \
      [dict get $as_built buffers] [ps [dict get $as_built buffer_delay]] \
      [ps [dict get $as_built slack]] [ps [dict get $estimated $pin]] [ps [dict get $without slack]] \
      [ps [expr {[dict get $as_built buffer_delay] - [dict get $as_built slack]}]] \
      [ps [expr {[dict get $estimated $pin] - [dict get $without slack]}]] \
      [ps [expr {[dict get $as_built slack] - $aim}]] \
      [ps [dict get $without launch]] [ps [dict get $without capture]] [ps [dict get $without skew]] \
      [ps [dict get $as_built skew]] [ps [dict get $without credit]] [ps [dict get $without uncertainty]] \
      [ps [dict get $without hold]] [ps [dict get $without budget]] [ps [dict get $without data]] \
      [dict get $without launch_branch] [dict get $without capture_branch]]
    puts $table [join [concat [list $level $stage] $row] \t]
    dict lappend examples [list $class $pick] $row
    if {[dict get $without buffers]} {
      puts "hold need: [get_full_name $pin] keeps [dict get $without buffers] hold buffers on its path without them"
    }
  }
}
close $table

set lines {}
lappend lines "Hold need of $level at $stage"
lappend lines ""
lappend lines "database     $database"
lappend lines "constraints  $sdc"
lappend lines "as built     parasitics $parasitics"
lappend lines "need         placement estimates, with the hold buffers and again after remove_buffers took them out"
lappend lines "paths        worst hold path to each endpoint at corner $corner"
lappend lines "buffers      [expr {$hold_count - $kept}] of $hold_count hold buffers removed"
lappend lines "sample       per class, the $largest endpoints with the largest hold buffer delay as built and up to $spread more spread over the rest"
lappend lines ""
set format "%-17s %7s %9s %8s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %6s"
lappend lines [format $format class buffers endpoints repaired need worst need skew credit skew hold slack buffer added surplus needed]
lappend lines [format $format "" "" "" "" median need built median median built median built delay median median %]
foreach row $summary {
  lappend lines [format $format {*}$row]
}
lappend lines ""
lappend lines "A buffer counts in the class of most of its endpoints, and an endpoint in its own class. Figures are"
lappend lines "in ps, over the repaired endpoints of the class: those with a hold buffer on their worst path as"
lappend lines "built. Need is the hold slack with the buffers removed, negated, and need built the hold buffers'"
lappend lines "own delay on the path as built less its slack as built. Skew is the capture clock arrival less the"
lappend lines "launch clock arrival, before the reconvergence credit, without the buffers on estimates and (built)"
lappend lines "as built. The arrivals carry the constraints' early and late derates, so most of the skew between"
lappend lines "registers of one branch comes back as credit. Hold is the library hold time. Buffer delay is the"
lappend lines "hold buffers' own delay on the path as built, added the slack that they gain on estimates, and"
lappend lines "surplus the slack as built less the $aim ps aimed at. Needed is the share of the buffer delay as"
lappend lines "built that the surplus leaves in use."
lappend lines "On each path, slack = data + budget - skew + credit - uncertainty - hold."
if {!$hold_count} {
  lappend lines "No instance is named hold<N>, so the database has no hold buffers."
}
dict for {what count} $pathless {
  lappend lines "$count endpoints have no hold path at corner $corner $what, and are left out."
}
if {$unread} {
  lappend lines "$unread hold paths could not be read and are left out (see the log)."
}

# Show the two largest of each class and two from a third and two thirds
# of the way through its spread.
foreach class $classes {
  foreach pick {largest spread} {
    if {![dict exists $examples [list $class $pick]]} {
      continue
    }
    set rows [dict get $examples [list $class $pick]]
    if {$pick eq "largest"} {
      set shown [lrange $rows 0 1]
    } else {
      set count [llength $rows]
      set shown [lmap index [lsort -unique -integer [list [expr {$count / 3}] [expr {2 * $count / 3}]]] {lindex $rows $index}]
    }
    foreach row $shown {
      lassign $row class pick endpoint startpoint buffers buffer_delay built_slack estimated_slack removed_slack \
        built_need added surplus launch capture skew built_skew credit uncertainty library_hold budget data launch_branch capture_branch
      lappend lines ""
      lappend lines "$class, $pick buffer delay: $endpoint"
      lappend lines "  from           $startpoint"
      lappend lines "  slack          $built_slack as built, $estimated_slack on estimates, $removed_slack without the buffers on estimates"
      lappend lines "  buffers        $buffers on the path as built, with $buffer_delay ps of delay"
      lappend lines "  clocks         launch $launch, capture $capture, skew $skew ($built_skew as built), credit $credit, uncertainty $uncertainty"
      lappend lines "  check          library hold $library_hold, port budget $budget, data path $data"
      lappend lines "  branches       launch $launch_branch, capture $capture_branch"
    }
  }
}
set report [open $out.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
progress "wrote $out.rpt, $out.tsv and $out.paths.tsv"
if {$unread} {
  fail "$unread hold paths could not be read"
}
