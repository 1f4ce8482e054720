# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Collect the ports of a group, bits in order
proc group_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins from one point along an edge, one every few tracks
proc place_row {names layer fixed from to track offset vertical} {
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 20 "pins: empty group on $layer"
  }
  set steps [expr {max(2, int(abs($to - $from) / $track / max(1, $count - 1)))}]
  set sign [expr {$to >= $from ? 1 : -1}]
  set at [expr {$offset + round(($from - $offset) / $track) * $track}]
  foreach name $names {
    if {$vertical} {
      place_pin -pin_name $name -layer $layer -location [list $at $fixed] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $fixed $at] -force_to_die_boundary
    }
    set at [expr {$at + $sign * $steps * $track}]
  }
}

# West edge, M4
# The input buffers stand on this edge, one under each stream's pins, so
# every stream takes a 10 um band above its buffer. The clocks and resets
# join stream 2, whose band lies near the middle of the die.
set buffer_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set buffer_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    break
  }
}
# The macro placement puts each buffer's top 3 um below the lowest pin of
# its stream (1 um and the 2 um keep-out), snapped down to the M4 tracks, so
# the next stream's first pin stands 2 um below that buffer. In run routed-1
# the next band started 1 um too high, inside the buffer above, and three
# pins shorted to its M4 supply pins.
set band 10.0
set below_pins 3.0
set below_buffer 2.1
set top [expr {$die_y1 - 1.5}]
foreach stream {0 1 2 3} extra {tx_valid {} {core_clk sample_clk core_rst_n sample_rst_n} {}} {
  set names [concat $extra [group_ports [list "tx${stream}_i*" "tx${stream}_q*"]]]
  place_row $names M4 $die_x0 $top [expr {$top - $band}] 0.048 0.012 0
  set top [expr {$top - $band - $below_pins - $buffer_height - $below_buffer}]
}

# North edge, M5
# The packet port stands over the input buffer column, where the parser
# sits in the north-west corner.
set names [group_ports {s_axis_tvalid s_axis_tlast s_axis_tready s_axis_tdata*}]
place_row $names M5 $die_y1 [expr {$die_x0 + 1.0}] [expr {$die_x0 + 28.0}] 0.048 0.012 1

# South edge, M5
set names [group_ports {scan_en test_mode scan_in* scan_out*}]
place_row $names M5 $die_y0 [expr {$die_x0 + 1.0}] [expr {$die_x0 + 28.0}] 0.048 0.012 1

# East edge, M4
# Each receive pin stands level with the partition pin that drives it, so
# the port buffer and the wire between them sit in the east strip.
foreach name [group_ports {rx*}] {
  set y ""
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fce_rx"} {
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {$y eq ""} {
    utl::error FLW 21 "pins: $name is not driven by a partition pin"
  }
  place_pin -pin_name $name -layer M4 -location [list $die_x1 $y] -force_to_die_boundary
}
