# ECO 1: multicast coefficient write

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
read_spef $::env(RESULTS_DIR)/../base/6_final.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set parser u_packet_parser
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

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

# a register of the parser by its RTL name, such as word_address[0]; the
# database escapes the brackets, and the name ends in the flop's kind
proc register {name} {
  set stored [string map {[ \\[ ] \\]} "$::parser/$name"]
  set pattern "[regsub -all {[][\\*?]} $stored {\\&}]\$*"
  set found [lsearch -all -inline -glob $::instance_names $pattern]
  if {[llength $found] != 1} { fail "[llength $found] registers match $stored\$*" }
  return [instance [lindex $found 0]]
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

# the instance that drives the net on a pin
proc driver_of {inst name} {
  foreach iterm [[net_of $inst $name] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  fail "nothing drives [$inst getName]/$name"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} { fail "[$inst getName] is a $master, not $pattern" }
}

# the inverse of a net, from an inverter on it or behind its buffers
proc inverse_of {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} { return [net_of $inst Y] }
    if {[string match BUF* $master]} { lappend buffers $inst }
  }
  foreach buffer $buffers {
    if {![catch {inverse_of [net_of $buffer Y]} found]} { return $found }
  }
  error "no inverter reads [$net getName]"
}

# a register's true value, since the scan flops have only QN
proc true_value {flop} {
  if {[catch {inverse_of [net_of $flop QN]} found]} { fail $found }
  return $found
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
  lappend ::removed_cells "[$inst getName] ([[$inst getMaster] getName])"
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

# Take out the filler and decap cells while the change is placed and
# routed, and put them back at the end. The detailed router reads their
# obstructions against the released wires, which were routed before them,
# and then rips up nets all over the die (DRT-1231 on untouched pins).
set released_fill [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    dict set released_fill [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    odb::dbInst_destroy $inst
  }
}
step "[dict size $released_fill] filler and decap cells taken out"

# Start the incremental global route on the released database, so that
# only the nets that this change touches get new guides.
step "global route of the released database"
global_route -start_incremental -allow_congestion

# ---------------------------------------------------------------------------
# 1. Split the output gate's worst clock leaf

step "finding the output gate's leaf with the worst clock slew"
set output_gate [instance "$parser/u_output_gate/u_icg"]
set worst_slew 0
set leaf_net ""
foreach net [get_nets -hierarchical *_$parser/output_clk] {
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} { continue }
  foreach sink [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $sink slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set leaf_net [sta::sta_to_db_net $net]
    }
  }
}
if {$leaf_net eq ""} { fail "no leaf of the output gate" }
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
}
set sinks [lmap iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  set iterm
}]
step "leaf [$leaf_net getName]: [llength $sinks] sinks, worst slew [format %.1f $worst_slew] ps, driver [$leaf_driver getName] ([[$leaf_driver getMaster] getName])"

# Move the sinks beyond a reach of the driver to a copy of it placed at
# their centre. The leaf's wire runs from the parser's decode logic to the
# configuration registers by the east distribution column, and its far end
# sets the slew.
set reach [expr {$::env(FCE_ECO_SPLIT_REACH) * $dbu}]
lassign [centre $leaf_driver] driver_x driver_y
set by_distance [lsort -real -decreasing -index 0 [lmap iterm $sinks {
  lassign [centre [$iterm getInst]] x y
  list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm
}]]
set moved [lmap entry $by_distance {
  if {[lindex $entry 0] <= $reach} { continue }
  lindex $entry 1
}]
if {[llength $moved] == 0} { fail "no sink of the leaf lies beyond [format %.1f [um $reach]] um" }
set moved_x 0
set moved_y 0
foreach iterm $moved {
  lassign [centre [$iterm getInst]] x y
  set moved_x [expr {$moved_x + $x / double([llength $moved])}]
  set moved_y [expr {$moved_y + $y / double([llength $moved])}]
}
step "moving [llength $moved] sinks, [format %.1f [um [lindex [lindex $by_distance [expr {[llength $moved] - 1}]] 0]]] to [format %.1f [um [lindex [lindex $by_distance 0] 0]]] um from the driver, to a copy at ([format %.2f [um $moved_x]], [format %.2f [um $moved_y]])"

set leaf_copy [new_cell [[$leaf_driver getMaster] getName] "[$leaf_driver getName]_split"]
set leaf_copy_net [new_net "[$leaf_net getName]_split"]
$leaf_copy_net setSigType CLOCK
connect $leaf_copy A [net_of $leaf_driver A]
connect $leaf_copy Y $leaf_copy_net
foreach iterm $moved {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $leaf_copy_net
}

# The split leaves' areas, which new cells keep clear of
set keep_out_margin [expr {int($::env(FCE_ECO_LEAF_MARGIN) * $dbu)}]
set keep_out {}
foreach net [list $leaf_net $leaf_copy_net] {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $leaf_copy} {
      lappend points [list [expr {int($moved_x)}] [expr {int($moved_y)}]]
    } else {
      lappend points [centre [$iterm getInst]]
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend keep_out [list [expr {[tcl::mathfunc::min {*}$xs] - $keep_out_margin}] [expr {[tcl::mathfunc::min {*}$ys] - $keep_out_margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $keep_out_margin}] [expr {[tcl::mathfunc::max {*}$ys] + $keep_out_margin}]]
}
step "keep-out areas of the split leaves: [lmap box $keep_out {lmap value $box {format %.2f [um $value]}}] um"

# ---------------------------------------------------------------------------
# 2. Decode opcode 4 and the destination mask

step "finding the header decode"
set instance_names [lmap inst [$block getInsts] {$inst getName}]
foreach name {beat_valid beat_header beat_last} {
  set flop($name) [register $name]
}
foreach bit {48 49 50 51 56 57 60 61 62 63} {
  set flop($bit) [register "beat_data\[$bit\]"]
}
foreach bit {0 1} {
  set port($bit) [register "coefficient_port\[$bit\]"]
}
set beat_valid [true_value $flop(beat_valid)]
set beat_header [true_value $flop(beat_header)]

# The unicast flops hold the port as a binary number; their D input is
# OA21(port, header, NAND2(!beat_data, header)), a load on each header.
foreach bit {0 1} {
  set hold($bit) [driver_of $port($bit) D]
  expect_master $hold($bit) OA21*
  set select($bit) [driver_of $hold($bit) B]
  expect_master $select($bit) NAND2*
}
set header_buffer [driver_of $hold(0) A2]
expect_master $header_buffer BUF*
if {[driver_of $hold(1) A2] ne $header_buffer} { fail "the two port flops load on different header nets" }
set header_net [net_of $header_buffer A]
set old_header [driver_of $header_buffer A]
expect_master $old_header AND3*

# The inverted header loads the word address; find it at word 0.
set word_hold [driver_of [register {word_address[0]}] D]
expect_master $word_hold OAI22*
set header_n_buffer [driver_of $word_hold A2]
expect_master $header_n_buffer BUF*
set header_n_net [net_of $header_n_buffer A]
set old_header_n [driver_of $header_n_buffer A]
expect_master $old_header_n OR3*

# config_valid[r] = (swap_select[r] | (inverse | port_is_r & write) & !swap) & reset
foreach bit {0 1 2 3} {
  set valid_flop [register "config_valid\[$bit\]"]
  set outer [driver_of $valid_flop D]
  expect_master $outer OA21*
  set inner [driver_of $outer A2]
  expect_master $inner OA21*
  set port_select($bit) [driver_of $inner A2]
  if {![string match AND3* [[$port_select($bit) getMaster] getName]]} { set port_select($bit) [driver_of $inner A1] }
  expect_master $port_select($bit) AND3*
}
set coefficient_write [net_of $port_select(0) C]
foreach bit {1 2 3} {
  if {[net_of $port_select($bit) C] ne $coefficient_write} { fail "config_valid\[$bit\] reads another write enable" }
}
step "header decode [$old_header getName] and [$old_header_n getName], port selects [lmap bit {0 1 2 3} {$port_select($bit) getName}]"

# Opcodes 1 and 4 differ in bits 62 and 60 alone, and either starts a
# coefficient packet: header = valid & header & !b63 & !b61 & (b62 ^ b60).
# The flops' QN gives the inverted bits, and the exclusive OR of two
# inverted bits equals that of the bits.
step "opcode 4 joins the coefficient header"
set parity [new_cell XOR2x1_ASAP7_75t_R "$parser/eco1_opcode_parity"]
set parity_net [new_net "$parser/eco1_parity"]
connect $parity A [net_of $flop(62) QN]
connect $parity B [net_of $flop(60) QN]
connect $parity Y $parity_net

set decode_anchor [centre $old_header]
retire $old_header
set header [new_cell AND5x1_ASAP7_75t_R "$parser/eco1_coefficient_header"]
connect $header A $beat_valid
connect $header B $beat_header
connect $header C [net_of $flop(63) QN]
connect $header D [net_of $flop(61) QN]
connect $header E $parity_net
connect $header Y $header_net

retire $old_header_n
set header_n [new_cell INVx1_ASAP7_75t_R "$parser/eco1_coefficient_header_n"]
connect $header_n A $header_net
connect $header_n Y $header_n_net

# Each destination bit loads, on a coefficient header, bit 48 + r of a
# multicast or the decoded port of a unicast. Within a coefficient header
# bit 62 tells the two apart. next_r = b62 & b(48+r) | !b62 & unicast_r | !header
# goes in the place of the NAND2 of the hold mux.
step "destination mask"
set b62 [true_value $flop(62)]
set b62_n [net_of $flop(62) QN]
set b56_n [net_of $select(0) A]
set b57_n [net_of $select(1) A]
set b56 [true_value $flop(56)]
set b57 [true_value $flop(57)]
set unicast_inputs [dict create 0 [list $b57_n $b56_n] 1 [list $b57_n $b56] 2 [list $b57 $b56_n] 3 [list $b57 $b56]]

foreach bit {0 1 2 3} {
  set unicast [new_cell AND2x2_ASAP7_75t_R "$parser/eco1_unicast_port_$bit"]
  set unicast_net($bit) [new_net "$parser/eco1_unicast_$bit"]
  connect $unicast A [lindex [dict get $unicast_inputs $bit] 0]
  connect $unicast B [lindex [dict get $unicast_inputs $bit] 1]
  connect $unicast Y $unicast_net($bit)

  set next [new_cell AO221x1_ASAP7_75t_R "$parser/eco1_destination_next_$bit"]
  set next_net($bit) [new_net "$parser/eco1_next_$bit"]
  connect $next A1 $b62
  connect $next A2 [true_value $flop([expr {48 + $bit}])]
  connect $next B1 $b62_n
  connect $next B2 $unicast_net($bit)
  connect $next C $header_n_net
  connect $next Y $next_net($bit)
}

# Reuse the two port flops as destination bits 0 and 1.
foreach bit {0 1} {
  set destination($bit) $port($bit)
  set destination_value($bit) [net_of $hold($bit) A1]
  set select_anchor [centre $select($bit)]
  retire $select($bit)
  connect $hold($bit) B $next_net($bit)
}

# Bits 2 and 3 are new flops on a decode-gate leaf, beside the old ones.
set decode_leaf [net_of $port(1) CLK]
set scan_enable [net_of $port(1) SE]
set header_buffered [net_of $hold(0) A2]
foreach bit {2 3} {
  set destination($bit) [new_cell [[$port(1) getMaster] getName] "$parser/destination\\\[$bit\\\]\$_DFFE_PP_"]
  set destination_value($bit) [new_net "$parser/eco1_destination_$bit"]
  set destination_q($bit) [new_net "$parser/eco1_destination_qn_$bit"]
  set destination_d($bit) [new_net "$parser/eco1_destination_d_$bit"]
  connect $destination($bit) CLK $decode_leaf
  connect $destination($bit) SE $scan_enable
  connect $destination($bit) D $destination_d($bit)
  connect $destination($bit) QN $destination_q($bit)

  set value [new_cell INVx1_ASAP7_75t_R "$parser/eco1_destination_value_$bit"]
  connect $value A $destination_q($bit)
  connect $value Y $destination_value($bit)

  set hold($bit) [new_cell OA21x2_ASAP7_75t_R "$parser/eco1_destination_hold_$bit"]
  connect $hold($bit) A1 $destination_value($bit)
  connect $hold($bit) A2 $header_buffered
  connect $hold($bit) B $next_net($bit)
  connect $hold($bit) Y $destination_d($bit)
}

# config_valid takes the mask bit in place of the port decode. An AND2 has
# the AND3's footprint, so it takes the AND3's name and place. The database
# swaps masters only between cells of the same pins.
step "config_valid from the mask"
foreach bit {0 1 2 3} {
  set gate $port_select($bit)
  set name [$gate getName]
  set output [net_of $gate Y]
  set location [$gate getLocation]
  set orient [$gate getOrient]
  set old_master [[$gate getMaster] getName]
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { touched [$iterm getNet] }
  }
  odb::dbInst_destroy $gate
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] $name]
  $gate setOrient $orient
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  lappend resized_cells "$name ($old_master to AND2x2_ASAP7_75t_R)"
  connect $gate A $destination_value($bit)
  connect $gate B $coefficient_write
  connect $gate Y $output
}

# ---------------------------------------------------------------------------
# 3. Scan: the new flops follow port flop 1 on the core chain

step "scan chain"
set chain_file [open $::env(RESULTS_DIR)/../base/scan_chains.txt]
set chain_lines [split [string trim [read $chain_file]] \n]
close $chain_file
set after [lsearch -exact -index 2 $chain_lines [$port(1) getName]]
if {$after < 0} { fail "[$port(1) getName] is in no chain" }
lassign [lindex $chain_lines $after] chain index
lassign [lindex $chain_lines [expr {$after + 1}]] next_chain next_index next_name
if {$next_chain != $chain} { fail "[$port(1) getName] ends chain $chain" }
set next_flop [instance $next_name]
set link [net_of $next_flop SI]
connect $destination(2) SI $link
connect $destination(3) SI $destination_q(2)
connect $next_flop SI $destination_q(3)

set new_lines [lrange $chain_lines 0 $after]
lappend new_lines "$chain [expr {$index + 1}] [list [$destination(2) getName]]" "$chain [expr {$index + 2}] [list [$destination(3) getName]]"
foreach line [lrange $chain_lines [expr {$after + 1}] end] {
  lassign $line bit position name
  if {$bit == $chain} { set position [expr {$position + 2}] }
  lappend new_lines "$bit $position [list $name]"
}
set chain_length [llength [lsearch -all -index 0 $new_lines $chain]]
if {$chain_length % 2} { fail "chain $chain has odd length $chain_length" }
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file [join $new_lines \n]
close $chain_file
step "chain $chain: [$port(1) getName], then the two new flops, then $next_name; length $chain_length"
save eco_1_logic

# ---------------------------------------------------------------------------
# 4. Place the new cells on free sites, in place of filler cells

step "placement"
# The rows, cut around the macros, by their bottom edge; then the cells and
# keep-out spans of each row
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
foreach box $keep_out {
  lassign $box x0 y0 x1 y1
  dict for {row_y segments} $rows {
    if {$row_y + $row_height > $y0 && $row_y < $y1} { lappend row_cells($row_y) [list $x0 $x1 keep_out] }
  }
}

set search_reach [expr {int($::env(FCE_ECO_PLACE_REACH) * $dbu)}]

# Place a cell on the free span nearest to a point, clear of every cell and
# keep-out area
proc place_near {cell x y} {
  global rows row_cells row_height site_width search_reach
  set width [[$cell getMaster] getWidth]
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
  set kept $row_cells($row_y)
  lappend kept [list $cell_x [expr {$cell_x + $width}] $cell]
  set row_cells($row_y) $kept
  $cell setOrient [$row getOrient]
  $cell setLocation $cell_x $row_y
  $cell setPlacementStatus PLACED
  return [expr {$cost / double($::dbu)}]
}

# Each new cell goes beside the cell that it takes over from: the header
# decode beside the retired decode gate, the mask logic beside the retired
# port select, and the new flops and their inverters and hold muxes beside
# port flop 1.
set anchors [dict create]
foreach cell $added_cells {
  set name [$cell getName]
  if {[string match *eco1_opcode_parity $name] || [string match *eco1_coefficient_header* $name]} {
    dict set anchors $cell $decode_anchor
  } elseif {[string match *eco1_unicast_port* $name] || [string match *eco1_destination_next* $name]} {
    dict set anchors $cell $select_anchor
  } elseif {$cell ne $leaf_copy} {
    dict set anchors $cell [centre $port(1)]
  }
}

set distance [place_near $leaf_copy [expr {int($moved_x)}] [expr {int($moved_y)}]]
step "[$leaf_copy getName] placed [format %.2f $distance] um from the centre of its sinks"
foreach cell [lrange $added_cells 1 end] {
  lassign [dict get $anchors $cell] x y
  set distance [place_near $cell $x $y]
  lassign [$cell getLocation] cell_x cell_y
  step "[$cell getName] ([[$cell getMaster] getName]) at ([format %.3f [um $cell_x]], [format %.3f [um $cell_y]]), [format %.2f $distance] um from its anchor"
}

check_placement -verbose
step "[llength $added_cells] cells placed"
save eco_2_place

# ---------------------------------------------------------------------------
# 5. Route the changed nets

step "routing [llength $changed_nets] changed nets"
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "eco:   [$net getName] ([llength [$net getITerms]] pins)"
}
global_route -end_incremental -allow_congestion

# The incremental global route leaves guides on every net. The detailed
# router routes each net that has guides, so only the changed nets keep
# theirs, and every other net keeps its released wires.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed_nets} { continue }
  if {[llength [$net getGuides]] > 0} {
    $net clearGuides
    incr cleared
  }
}
step "guides cleared on $cleared unchanged nets"
save eco_3_guides

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -drc_report_iter_step 1

# Release 1.2's clock wires keep the tree's non-default rule (double
# spacing), and the router, reading them back, flags their spacing to the
# supply rails (171 of the 187 markers after iteration 1 in trial 4, none
# of them at the change) and rips up nets across the die. Sign-off's deck
# passed those wires in routed-10, so the rule is taken off the unchanged
# nets for the route and put back after it; the wires are not edited.
set held_rules {}
foreach net [$block getNets] {
  if {$net in $changed_nets} { continue }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend held_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
step "non-default rule taken off [expr {[llength $held_rules] / 2}] unchanged nets for the route"

# The router rips up released nets next to its markers, and stops (DRT-1231)
# where such a net's pin has no access point among the released wires. Give
# that net guides and no wires, as the changed ones, and route again.
for {set attempt 1} {1} {incr attempt} {
  set route_log $::env(REPORTS_DIR)/eco_route_$attempt.log
  set command [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args]
  if {![catch {tee -file $route_log $command} message]} { break }
  set file [open $route_log]
  set text [read $file]
  close $file
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $text -> blocked_pin]} {
    fail "detailed route, attempt $attempt: $message"
  }
  set blocked_net [[$block findITerm $blocked_pin] getNet]
  step "attempt $attempt stopped on $blocked_pin; rerouting [$blocked_net getName] as well"
  global_route -start_incremental -allow_congestion
  odb::dbWire_destroy [$blocked_net getWire]
  touched $blocked_net
  global_route -end_incremental -allow_congestion
  foreach net [$block getNets] {
    if {![$net isSpecial] && $net ni $changed_nets} { $net clearGuides }
  }
}

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  step "antenna repair, round $round"
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
}
if {[check_antennas]} { fail "antenna violations remain after three repairs" }
foreach {net rule} $held_rules {
  $net setNonDefaultRule $rule
}

# Fill every gap again. The fill of release 1.2 comes back alike wherever
# its gap is unchanged; the fill cells that differ are the ones that the
# new cells displaced.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set fill_removed {}
set fill_added 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { continue }
  set name [$inst getName]
  set here [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $released_fill $name] && [dict get $released_fill $name] eq $here} {
    dict unset released_fill $name
  } else {
    incr fill_added
  }
}
dict for {name entry} $released_fill {
  lappend removed_cells "$name ([lindex $entry 0])"
}
step "fill: [dict size $released_fill] cells of release 1.2 displaced, $fill_added new fill cells"
if {![design_is_routed]} { fail "the design has unrouted nets" }
set violations [detailed_route_num_drvs]
if {$violations > 0} { fail "$violations routing violations remain" }
global_connect
save eco_4_route

# ---------------------------------------------------------------------------
# 6. Hand the database to the final report

file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
set summary [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $summary "added [llength $added_cells]"
foreach cell $added_cells { puts $summary "  [$cell getName] ([[$cell getMaster] getName])" }
puts $summary "removed [llength $removed_cells]"
foreach cell $removed_cells { puts $summary "  $cell" }
puts $summary "resized [llength $resized_cells]"
foreach cell $resized_cells { puts $summary "  $cell" }
puts $summary "fill added $fill_added"
puts $summary "nets routed [llength $changed_nets]"
foreach net $changed_nets { puts $summary "  [$net getName]" }
close $summary
save 6_1_fill
