# ECO 2: output FIFO write side cleared by the read side's restart

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
read_spef $::env(RESULTS_DIR)/../base/6_final.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set changed_nets {}
set added_cells {}
set removed_cells {}
set resized_cells {}

proc um {value} { expr {$value / double($::dbu)} }

proc step {text} { puts "eco: $text" }

proc fail {text} {
  puts "eco: FAIL, $text"
  exit 1
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $name" }
  return $iterm
}

proc net_of {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} { fail "[$inst getName]/$name is unconnected" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc master_of {inst} { [$inst getMaster] getName }

proc is_register {inst} {
  regexp {^(DFF|SDF|ICG|fake)} [master_of $inst]
}

# a register by its RTL name, such as u_fifo.write_pointer[0]; the database
# escapes the brackets, and the name ends in the flop's kind
proc register {name} {
  set stored [string map {[ \\[ ] \\]} $name]
  set pattern "[regsub -all {[][\\*?]} $stored {\\&}]\$*"
  set found [lsearch -all -inline -glob $::instance_names $pattern]
  if {[llength $found] != 1} { fail "[llength $found] registers match $stored\$*" }
  return [$::block findInst [lindex $found 0]]
}

# a cell by its full name, which the database may store with its brackets
# escaped
proc instance {name} {
  foreach stored [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $stored]
    if {$inst ne "NULL"} { return $inst }
  }
  fail "no instance $name"
}

proc touched {args} {
  foreach net $args {
    if {$net ni $::changed_nets} { lappend ::changed_nets $net }
  }
}

proc connect {inst name net} {
  set iterm [pin $inst $name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touched $old
  }
  $iterm connect $net
  touched $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { fail "cannot create net $name" }
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master name} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} { fail "cannot create $name ($master)" }
  lappend ::added_cells $cell
  return $cell
}

proc retire {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { touched $net }
  }
  lappend ::removed_cells "[$inst getName] ([master_of $inst])"
  odb::dbInst_destroy $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc save {stem} {
  orfs_write_db $::env(RESULTS_DIR)/$stem.odb
  step "saved $stem.odb"
}

set instance_names [lmap inst [$block getInsts] {$inst getName}]

# Take out the filler and decap cells while the change is placed and
# routed, and put them back at the end, as the top's ECO does.
set released_fill [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [master_of $inst]]} {
    dict set released_fill [$inst getName] [list [master_of $inst] [$inst getLocation]]
    odb::dbInst_destroy $inst
  }
}
step "[dict size $released_fill] filler and decap cells taken out"

# ---------------------------------------------------------------------------
# 1. The core restart and its inverse, through the buffers and inverters
#    behind the partition's restart register

step "finding the core restart's nets"
set restart_flop [register registered_core_restart_n]
# net -> 1 where it carries core_restart_n, 0 where its inverse
set restart_nets [dict create]
set pending [list [list [net_of $restart_flop QN] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net polarity
  if {[dict exists $restart_nets [$net getName]]} { continue }
  dict set restart_nets [$net getName] $polarity
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend pending [list [net_of $inst Y] $polarity]
    } elseif {[string match INV* $master]} {
      lappend pending [list [net_of $inst Y] [expr {1 - $polarity}]]
    }
  }
}
step "[dict size $restart_nets] nets carry the core restart or its inverse"

proc restart_polarity {net} {
  if {$net eq "NULL" || ![dict exists $::restart_nets [$net getName]]} { return "" }
  dict get $::restart_nets [$net getName]
}

# The combinational cells in front of an input pin, up to registers, macros
# and ports, leaving out the restart's own buffers and inverters
proc fanin {iterms} {
  set cells {}
  set pending $iterms
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [restart_polarity $net] ne ""} { continue }
    set inst [driver_of $net]
    if {$inst eq "" || [is_register $inst] || $inst in $cells} { continue }
    lappend cells $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend pending $input }
    }
  }
  return $cells
}

# Every input pin that a cell's output reaches through combinational cells
proc endpoints {inst} {
  set found {}
  set seen {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    if {$cell in $seen} { continue }
    lappend seen $cell
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} { continue }
        set next [$load getInst]
        if {[is_register $next]} {
          lappend found "[$next getName]/[[$load getMTerm] getName]"
        } else {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# The input pins of a cone's cells that the restart reaches
proc restart_pins {cells} {
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [restart_polarity [$iterm getNet]] ne ""} { lappend pins $iterm }
    }
  }
  return $pins
}

# ---------------------------------------------------------------------------
# 2. The read side's restart, through two flops on the write side's clock

step "synchroniser"
set write_flops {}
foreach name {write_pointer[0] write_pointer[1] write_pointer[2] write_pointer[3] write_gray[0] write_gray[1] write_gray[2]} {
  lappend write_flops [register u_fifo.$name]
}
set anchor [lindex $write_flops 0]
set write_clock [net_of $anchor CLK]
foreach flop $write_flops {
  if {[net_of $flop CLK] ne $write_clock} { step "note: [$flop getName] is on clock net [[net_of $flop CLK] getName]" }
}

# Release 1.2's synchronisers stand as DFFHQNx1 with an inverter behind
# each stage, as synthesis writes them.
set read_sync_master [master_of [register {u_fifo.u_read_sync.meta_stage[0]}]]
set sample_restart_flop [register registered_sample_restart_n]
set sample_restart [new_net eco2_sample_restart_n]
set sample_restart_value [new_cell INVx1_ASAP7_75t_R eco2_sample_restart_value]
connect $sample_restart_value A [net_of $sample_restart_flop QN]
connect $sample_restart_value Y $sample_restart

set meta [new_cell $read_sync_master "u_fifo.u_restart_sync.meta_stage\$_DFF_P_"]
set meta_qn [new_net eco2_meta_stage_qn]
set meta_value [new_net eco2_meta_stage]
connect $meta CLK $write_clock
connect $meta D $sample_restart
connect $meta QN $meta_qn
set meta_inverter [new_cell INVx1_ASAP7_75t_R eco2_meta_stage_value]
connect $meta_inverter A $meta_qn
connect $meta_inverter Y $meta_value

set sync [new_cell $read_sync_master "u_fifo.u_restart_sync.data_out\$_DFF_P_"]
set read_restart [new_net eco2_read_restart]
set read_restart_seen_n [new_net eco2_read_restart_seen_n]
connect $sync CLK $write_clock
connect $sync D $meta_value
connect $sync QN $read_restart
set sync_inverter [new_cell INVx2_ASAP7_75t_R eco2_read_restart_seen_value]
connect $sync_inverter A $read_restart
connect $sync_inverter Y $read_restart_seen_n

# ---------------------------------------------------------------------------
# 3. The write pointers clear on the synchronised read restart

step "write pointer reset"
set write_cone [fanin [lmap flop $write_flops {pin $flop D}]]
set write_ends [lmap flop $write_flops {string cat [$flop getName] /D}]
set rewired 0
foreach iterm [restart_pins $write_cone] {
  set inst [$iterm getInst]
  foreach end [endpoints $inst] {
    if {$end ni $write_ends} { fail "[$inst getName] ([master_of $inst]) also reaches $end" }
  }
  set polarity [restart_polarity [$iterm getNet]]
  set name [[$iterm getMTerm] getName]
  step "[$inst getName] ([master_of $inst]) $name: [expr {$polarity ? {core_restart_n} : {its inverse}}] replaced"
  connect $inst $name [expr {$polarity ? $read_restart_seen_n : $read_restart}]
  incr rewired
}
if {$rewired == 0} { fail "no restart pin in front of the write pointers" }
step "$rewired pins of [llength $write_cone] cells in front of [llength $write_flops] write pointer flops"

# ---------------------------------------------------------------------------
# 4. The entries' clock gates load on a write alone

step "entry clock gates"
set gates {}
for {set k 0} {$k < 8} {incr k} {
  lappend gates [instance "u_fifo.g_entry\[$k\].u_gate.u_icg"]
}
set gate_ends [lmap gate $gates {string cat [$gate getName] /ENA}]
set enable_cone [fanin [lmap gate $gates {pin $gate ENA}]]

# Each gate that takes the restart is replaced by the gate of its other
# inputs, with the restart at its inactive level: AO21 with the inverse on B
# becomes AND2, OAI21 with the restart on B NOR2, and OR2 with the inverse a
# buffer.
proc simplified {inst} {
  set master [master_of $inst]
  set inputs {}
  set restart_pin ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set name [[$iterm getMTerm] getName]
    if {[restart_polarity [$iterm getNet]] ne ""} {
      if {$restart_pin ne ""} { fail "[$inst getName] ($master) takes the restart twice" }
      set restart_pin [list $name [restart_polarity [$iterm getNet]]]
    } else {
      dict set inputs $name [$iterm getNet]
    }
  }
  switch -glob -- "$master [lindex $restart_pin 0] [lindex $restart_pin 1]" {
    "AO21x* B 0" { return [list AND2x2_ASAP7_75t_R [list A [dict get $inputs A1] B [dict get $inputs A2]]] }
    "OAI21x* B 1" { return [list NOR2x1_ASAP7_75t_R [list A [dict get $inputs A1] B [dict get $inputs A2]]] }
    "OR2x* A 0" { return [list BUFx2_ASAP7_75t_R [list A [dict get $inputs B]]] }
    "OR2x* B 0" { return [list BUFx2_ASAP7_75t_R [list A [dict get $inputs A]]] }
  }
  fail "no simpler gate for [$inst getName] ($master) with restart input $restart_pin"
}

set replaced 0
foreach iterm [restart_pins $enable_cone] {
  set inst [$iterm getInst]
  foreach end [endpoints $inst] {
    if {$end ni $gate_ends} { fail "[$inst getName] ([master_of $inst]) also reaches $end" }
  }
  lassign [simplified $inst] master connections
  set name [$inst getName]
  set output [net_of $inst Y]
  set anchors($name) [centre $inst]
  set old_master [master_of $inst]
  retire $inst
  set gate [new_cell $master "${name}_eco2"]
  foreach {pin_name net} $connections { connect $gate $pin_name $net }
  connect $gate Y $output
  lappend resized_cells "$name ($old_master) by [$gate getName] ($master)"
  step "$name ($old_master) replaced by [$gate getName] ($master)"
  incr replaced
}
if {$replaced == 0} { fail "no restart pin in front of the entries' clock gates" }

# Sweep the restart's buffers and inverters that now drive nothing.
set swept 1
while {$swept} {
  set swept 0
  foreach name [dict keys $restart_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set driver [driver_of $net]
    if {$driver eq "" || $driver eq $restart_flop} { continue }
    set loads [llength [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      step "[$driver getName] ([master_of $driver]) drives nothing now"
      retire $driver
      odb::dbNet_destroy $net
      set changed_nets [lsearch -all -inline -not -exact $changed_nets $net]
      set swept 1
    }
  }
}
save eco_1_logic

# ---------------------------------------------------------------------------
# 5. Place the new cells on free sites, in place of filler cells

step "placement"
# the rows, cut around the macros, by their bottom edge, and the cells of
# each row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax]]
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
array set row_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || $inst in $added_cells} { continue }
  set box [$inst getBBox]
  if {[dict exists $rows [$box yMin]]} { lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst] }
}

set search_reach [expr {int($::env(FCE_ECO_PLACE_REACH) * $dbu)}]

# Place a cell on the free span nearest to a point, a site clear of every
# cell on both sides, for the access to its pins
proc place_near {cell x y} {
  global rows row_cells row_height site_width search_reach
  set width [expr {[[$cell getMaster] getWidth] + 2 * $site_width}]
  set best {}
  dict for {row_y segments} $rows {
    if {abs($row_y - $y) > $search_reach} { continue }
    set blocked [lsort -integer -index 0 [expr {[info exists row_cells($row_y)] ? $row_cells($row_y) : {}}]]
    foreach segment $segments {
      lassign $segment row row_x0 row_x1
      set start $row_x0
      foreach item [concat $blocked [list [list $row_x1 $row_x1 end]]] {
        lassign $item from to
        set stop [expr {min($from, $row_x1)}]
        if {$stop - $start >= $width} {
          set want [expr {min(max($x - $width / 2, $start), $stop - $width)}]
          set snapped [expr {$row_x0 + (($want - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
          if {$snapped + $width > $stop} { set snapped [expr {$snapped - $site_width}] }
          if {$snapped >= $start} {
            set cost [expr {abs($snapped + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row_y $snapped $row] }
          }
        }
        set start [expr {max($start, $to)}]
      }
    }
  }
  if {$best eq ""} { fail "no free span for [$cell getName] within reach" }
  lassign $best cost row_y cell_x row
  lappend row_cells($row_y) [list $cell_x [expr {$cell_x + $width}] $cell]
  $cell setOrient [$row getOrient]
  $cell setLocation [expr {$cell_x + $site_width}] $row_y
  $cell setPlacementStatus PLACED
  return [expr {$cost / double($::dbu)}]
}

# The inverter of the sample restart goes beside its register, the
# synchroniser beside the write pointers, and each simplified gate where
# the gate that it replaces stood.
set write_x 0
set write_y 0
foreach flop $write_flops {
  lassign [centre $flop] x y
  set write_x [expr {$write_x + $x / [llength $write_flops]}]
  set write_y [expr {$write_y + $y / [llength $write_flops]}]
}
foreach cell $added_cells {
  set name [$cell getName]
  if {$cell eq $sample_restart_value} {
    lassign [centre $sample_restart_flop] x y
  } elseif {[regexp {^(.*)_eco2$} $name -> old]} {
    lassign $anchors($old) x y
  } else {
    set x $write_x
    set y $write_y
  }
  set distance [place_near $cell $x $y]
  lassign [$cell getLocation] cell_x cell_y
  step "$name ([master_of $cell]) at ([format %.3f [um $cell_x]], [format %.3f [um $cell_y]]), [format %.2f $distance] um from its anchor"
}

check_placement -verbose
step "[llength $added_cells] cells placed"
save eco_2_place

# ---------------------------------------------------------------------------
# 6. Route the partition again

# The change touches nets among the output FIFO's entry clock buffers,
# where the router could not fit new wires between the released ones: kept
# wires left 46 to 134 markers there in runs eco-2. Every signal and clock
# wire is therefore taken off, a full global route gives each net its
# guides, and the detailed router routes the whole partition again on the
# unchanged placement, as the flow's own route stage did.
step "[llength $changed_nets] changed nets:"
foreach net $changed_nets {
  puts "eco:   [$net getName] ([llength [$net getITerms]] pins)"
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
step "wires taken off $destroyed nets"
global_route -congestion_iterations 30 -verbose
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
}
if {[llength $unguided]} { fail "[llength $unguided] connected nets have no guides: [lrange $unguided 0 19]" }
save eco_3_guides

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
set route_command [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$route_args]
log_cmd {*}$route_command

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  step "antenna repair, round $round"
  repair_antennas
  log_cmd {*}$route_command
}
if {[check_antennas]} { fail "antenna violations remain after three repairs" }

# Fill every gap again. The released fill comes back alike wherever its gap
# is unchanged; the fill cells that differ are the ones that the new cells
# displaced.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set fill_added 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [master_of $inst]]} { continue }
  set name [$inst getName]
  set here [list [master_of $inst] [$inst getLocation]]
  if {[dict exists $released_fill $name] && [dict get $released_fill $name] eq $here} {
    dict unset released_fill $name
  } else {
    incr fill_added
  }
}
set fill_displaced [dict size $released_fill]
step "fill: $fill_displaced released cells displaced, $fill_added new fill cells"
set violations [detailed_route_num_drvs]
if {$violations > 0 || ![design_is_routed]} {
  save eco_failed
  fail "$violations routing violations remain, or nets are unrouted"
}
global_connect

# ---------------------------------------------------------------------------
# 7. Hand the routed database to the timing step (eco/restart_timing.tcl),
#    which writes the one that the final report reads

file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
file copy -force $::env(RESULTS_DIR)/../base/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
set summary [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $summary "added [llength $added_cells]"
foreach cell $added_cells { puts $summary "  [$cell getName] ([master_of $cell])" }
puts $summary "removed [llength $removed_cells]"
foreach cell $removed_cells { puts $summary "  $cell" }
puts $summary "replaced [llength $resized_cells]"
foreach cell $resized_cells { puts $summary "  $cell" }
puts $summary "fill displaced $fill_displaced, added $fill_added"
puts $summary "every signal and clock net routed again; nets changed [llength $changed_nets]"
foreach net $changed_nets { puts $summary "  [$net getName]" }
close $summary
save eco_4_route
