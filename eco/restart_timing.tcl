# ECO 2, timing: threshold-voltage swaps on the routed partition
#
# eco/restart.tcl routes every net of the partition again, so every wire
# and its parasitics are new. In run eco-2 (trial 5) the sign-off run read
# five setup paths at the slow corner between -0.19 and +3.7 ps, all from
# u_inverse/u_front_operands.data_out[14] through the inverse transform's
# front butterfly to the first delay line (u_inverse/u_d1.line_i[0][*]),
# where release 1.2's layout had +20.6 ps. They share the cells up to the
# buffer place1962, which drives 20 of that line's inputs. This step swaps
# each cell of that shared part that is in RVT for the same cell in LVT,
# which has the same footprint and pins, so no cell moves and no wire
# changes. The flow's own session on the routed database read 131.68 ps
# of worst setup slack and repair_timing found no violation there, so the
# cells are named from the sign-off run's paths.
#
# It reads the ECO's routed database and writes the one that the final
# report reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_route.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

proc step {text} { puts "eco timing: $text" }
proc fail {text} {
  puts "eco timing: FAIL, $text"
  exit 1
}

# No extraction here. A first version of this step ran extract_parasitics,
# which rewrites each net's wires in the database (the DEF written from it
# came out 35% smaller), and sign-off then read 17,534 minimum-area markers
# on M2 and 144 shapes of the database missing from the GDS, where the
# database before the step had passed lvs (run eco-2). The slacks below are
# the placement estimate's, for the log alone.
estimate_parasitics -placement

# each cell's master and place before the swaps
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the shared part of the paths, launch flop to place1962, in path order
set path_cells {
  u_inverse/_6933_
  u_inverse/u_front_butterfly/_2373_
  u_inverse/u_front_butterfly/_2418_
  u_inverse/u_front_butterfly/_2419_
  u_inverse/u_front_butterfly/_2428_
  u_inverse/u_front_butterfly/_2542_
  u_inverse/u_front_butterfly/_2565_
  u_inverse/u_front_butterfly/_2574_
  u_inverse/u_front_butterfly/_2577_
  u_inverse/u_front_butterfly/_2602_
  u_inverse/u_front_butterfly/_2603_
  u_inverse/u_front_butterfly/place1962
}

proc slack_through {name} {
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay max -group_path_count 1]
  if {![llength $paths]} { fail "no setup path through $name/Y" }
  return [get_property [lindex $paths 0] slack]
}

set first [lindex $path_cells 0]
set last [lindex $path_cells end]
step [format "before: setup slack through %s %.2f ps, through %s %.2f ps" $first [slack_through $first] $last [slack_through $last]]

foreach name $path_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "no cell $name" }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $master -> kind]} {
    step "$name ($master) is not RVT; kept"
    continue
  }
  set faster [$db findMaster ${kind}_ASAP7_75t_L]
  if {$faster eq "NULL"} { fail "no LVT master for $name ($master)" }
  set old [$inst getMaster]
  if {[$faster getWidth] != [$old getWidth] || [$faster getHeight] != [$old getHeight]} {
    fail "${kind}_ASAP7_75t_L has another footprint than $master"
  }
  if {![$inst swapMaster $faster]} { fail "cannot swap $name to ${kind}_ASAP7_75t_L" }
  step "$name: $master to ${kind}_ASAP7_75t_L"
}

step [format "after: setup slack through %s %.2f ps, through %s %.2f ps" $first [slack_through $first] $last [slack_through $last]]

# Only masters may change, and each to the same cell in another
# threshold voltage.
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { fail "$name was added" }
  lassign [dict get $before $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { fail "$name moved" }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $now {} ] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
      fail "$name changed from $master to $now, which is not a threshold-voltage swap"
    }
    lappend swapped "$name $master $now"
  }
}
if {[dict size $before] != [llength [$block getInsts]]} { fail "cells were removed" }
step "[llength $swapped] cells swapped:"
foreach line $swapped { step "  $line" }

set report [open $::env(REPORTS_DIR)/eco_timing_swaps.txt w]
puts $report "swapped [llength $swapped]"
foreach line $swapped { puts $report "  $line" }
close $report

if {![design_is_routed]} { fail "the design is no longer routed" }
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
step "saved 6_1_fill.odb"
