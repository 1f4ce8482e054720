# Flat timing across the hierarchy

# inputs from scripts/flat_timing.py: the top's sign-off level, which names
# its folders, and the design's top module, which the level's design file
# names (fce_top for both fce_top and the ECO's fce_top_eco)
set top $::env(FLAT_TOP)
set top_module $::env(FLAT_TOP_MODULE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set start [clock seconds]

proc progress {text} {
  puts "flat timing: [expr {[clock seconds] - $::start}] s, $text"
  flush stdout
}
progress "$top, mode $mode, corner $corner"

proc require {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "missing file: $path"
  }
  return $path
}

# read the corner's libraries
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  read_liberty [require $library]
}
progress "read [llength $::env(FLAT_LIBERTY)] libraries"

# read every level's final netlist and link the top
set blocks $::env(FLAT_BLOCKS)
set runs $::env(FLAT_RUNS)
foreach level [concat $blocks [list $top]] {
  read_verilog [require [dict get $runs $level]/layout/final.v]
}
link_design $top_module
progress "linked $top_module of $top"

# find the partition instances
set instances {}
foreach block $blocks {
  set found [get_cells -quiet -filter "ref_name == $block" *]
  if {![llength $found]} {
    error "$top has no instance of $block"
  }
  foreach cell $found {
    set instance [get_full_name $cell]
    if {![llength [get_cells -quiet $instance/*]]} {
      error "$instance is empty, so $block was linked as a black box"
    }
    lappend instances $instance $block
  }
}
if {[dict size $instances]} {
  progress "partition instances [dict keys $instances]"
}

# Take each level's parasitics of this corner, after checking that the file
# was written for that level.
proc parasitics_file {level module} {
  set path [require [dict get $::runs $level]/parasitics/$::env(FLAT_CORNER).spef]
  set file [open $path]
  set header [read $file 2000]
  close $file
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> design] || $design ne $module} {
    error "$path is not the parasitics of $module"
  }
  return $path
}
set top_parasitics [parasitics_file $top $top_module]
set block_parasitics {}
foreach block $blocks {
  dict set block_parasitics $block [parasitics_file $block $block]
}

# read the parasitics, the top's own and each instance's
read_spef $top_parasitics
dict for {instance block} $instances {
  read_spef -path $instance [dict get $block_parasitics $block]
}
progress "read parasitics of the top and [dict size $instances] instances"

# Count drivers that have loads but no parasitics. Clock-tree dummy loads
# and unread inputs drive nothing and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {[regexp {^Found \d+ partially} $name]} break
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "cannot find the unannotated driver $name"
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set loaded 0
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        set loaded 1
      }
    }
    $edges finish
    if {$loaded} {
      lappend unannotated $name
      break
    }
  }
}
set unannotated_count [expr {[llength $unannotated] + $partial}]
set annotation_file [open $out/unannotated.txt w]
puts $annotation_file "$listed drivers without parasitics, [llength $unannotated] of them loaded, $partial partially annotated"
foreach name $unannotated {
  puts $annotation_file $name
}
close $annotation_file
progress "$unannotated_count loaded nets without full parasitics"

# Read the mode's constraints from the project's root, with the variables
# that sign-off sets, so that the SDC takes its sign-off branch.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::env(FLAT_ROLE)
cd $::env(FLAT_ROOT)
set read_sdc {}
if {$::env(FLAT_EFFECTIVE_SDC) ne ""} {
  # The constraints as the top's own sign-off run wrote them, in ns and fF,
  # with each port budget referred to the register that the run took as
  # the mean clock arrival. Counted here over the partitions' registers too,
  # the mean would fall by about 120 ps and move every budget with it.
  set_cmd_units -time ns -capacitance fF
  source [require $::env(FLAT_EFFECTIVE_SDC)]
  set_cmd_units -time ps -capacitance fF
  lappend read_sdc $::env(FLAT_EFFECTIVE_SDC)
}
foreach sdc $::env(FLAT_SDC) {
  source [require $sdc]
  lappend read_sdc $sdc
}
if {![llength $read_sdc]} {
  error "no constraints to read"
}
cd $out
progress "read [join $read_sdc {, }]"

# propagate clocks and enable every check
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the top's parasitics again, as sign-off does. Once the SDC has asked
# for clock arrivals, the timer keeps each net's reduced model, which a later
# set_load on a port would not reach.
read_spef $top_parasitics
progress "read the top's parasitics again"

# Keep the worst paths of one check from a search for both, as many as
# FLAT_PATHS however the path groups divide them, report them and return the
# worst slack. The found paths are reported as they are, because report_checks
# would repeat each search, which takes a minute at the top when it is
# filtered through the partitions' pins.
proc report_worst {ends side file} {
  set kept {}
  foreach end $ends {
    if {[$end min_max] eq $side && [llength $kept] < $::paths} {
      lappend kept $end
    }
  }
  if {![llength $kept]} {
    set report [open $file w]
    puts $report "No paths found."
    close $report
    return n/a
  }
  sta::redirect_file_begin $file
  sta::report_path_ends $kept
  sta::redirect_file_end
  return [format %.2f [sta::time_sta_ui [[lindex $kept 0] slack]]]
}
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 2}
sta::parse_report_path_options report_checks path_options full 0
set paths $::env(FLAT_PATHS)

# summary figures
set setup_worst [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_worst [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]
progress "setup WNS [format %.2f $setup_worst] ps, hold WNS [format %.2f $hold_worst] ps"

# worst paths of each check
set ends [find_timing_paths -path_delay min_max -group_path_count $paths -sort_by_slack]
report_worst $ends max $out/setup.rpt
report_worst $ends min $out/hold.rpt
progress "wrote setup.rpt and hold.rpt"

# Find the worst path through each partition port over all four instances.
# These rows give the port table and the worst figures into and out of the
# partitions.
set into_setup n/a
set into_hold n/a
set out_setup n/a
set out_hold n/a
if {[dict size $instances]} {
  set ports {}
  foreach instance [dict keys $instances] {
    foreach pin [get_pins $instance/*] {
      set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
      dict lappend ports $port $pin
    }
  }
  set table [open $out/ports.tsv w]
  puts $table [join {port direction setup_slack setup_from setup_to hold_slack hold_from hold_to} \t]
  set worst {}
  close [open $out/setup_ports.rpt w]
  close [open $out/hold_ports.rpt w]
  foreach port [lsort [dict keys $ports]] {
    set pins [dict get $ports $port]
    set direction [get_property [lindex $pins 0] direction]
    set row [list $port $direction]
    foreach side {max min} file {setup_ports.rpt hold_ports.rpt} {
      set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        lappend row n/a - -
        continue
      }
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      lappend row [format %.2f $slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
      sta::redirect_file_append_begin $out/$file
      puts "Worst path through $port"
      sta::report_path_ends [list $end]
      sta::redirect_file_end
      set key $direction,$side
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
    puts $table [join $row \t]
  }
  close $table
  foreach {name key} {into_setup input,max into_hold input,min out_setup output,max out_hold output,min} {
    if {[dict exists $worst $key]} {
      set $name [format %.2f [dict get $worst $key]]
    }
  }
  progress "wrote the worst path through each of [dict size $ports] partition ports"
}

# Write the summary line. Times are in ps, as the libraries give them.
set summary [open $out/summary.tsv w]
puts $summary [join {mode corner setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
  into_setup into_hold out_setup out_hold unannotated} \t]
set figures [list $mode $corner]
foreach value [list $setup_worst $setup_total] {
  lappend figures [format %.2f $value]
}
lappend figures $setup_failing
foreach value [list $hold_worst $hold_total] {
  lappend figures [format %.2f $value]
}
lappend figures $hold_failing $into_setup $into_hold $out_setup $out_hold $unannotated_count
puts $summary [join $figures \t]
close $summary

# judge the run
set failures {}
if {$setup_worst > 1e20 || $hold_worst > 1e20} {
  lappend failures "no constrained path"
}
if {$setup_worst < 0} {
  lappend failures "setup slack [format %.2f $setup_worst] ps at $setup_failing endpoints"
}
if {$hold_worst < 0} {
  lappend failures "hold slack [format %.2f $hold_worst] ps at $hold_failing endpoints"
}
if {$unannotated_count > $::env(FLAT_UNANNOTATED)} {
  lappend failures "$unannotated_count loaded nets without full parasitics (at most $::env(FLAT_UNANNOTATED))"
}
if {[llength $failures]} {
  puts "flat timing: FAIL, [join $failures {; }]"
  exit 2
}
puts "flat timing: PASS"
