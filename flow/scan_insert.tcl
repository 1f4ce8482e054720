# Scan insertion: swap flip-flops for scan flip-flops and stitch the chains
# by clock branch and location.
#
# fce_scan::swap runs at the end of the floorplan (POST_FLOORPLAN_TCL), so that
# placement sizes the scan flops, and fce_scan::stitch after global placement
# (POST_GLOBAL_PLACE_TCL), when every flop has its location; the resizing and
# legalising steps that follow buffer and place the new nets. The level's
# configuration sets:
#   SCAN_CHAINS   one CLOCK_PORT:BIT pair per chain; the chain runs from
#                 scan_in[BIT] through every scan flop of that clock to
#                 scan_out[BIT]
#   SCAN_EXCLUDE  instance name patterns kept out of the chains (the
#                 synchronisers, so that no chain starts or ends on one of
#                 their stages)
#
# The kit's SDFH has only QN, like the DFFHQN it replaces, so every flop of a
# chain inverts: scan_out[BIT] reads scan_in[BIT] after LENGTH edges,
# inverted if LENGTH is odd. The flip-flops with an asynchronous set or reset
# (the reset synchronisers) have no scan twin and stay out of the chains.
#
# Writes $RESULTS_DIR/scan_chains.txt: one line a flop, "CHAIN INDEX NAME".

namespace eval fce_scan {
  # plain flop master -> scan master, the Vt flavour kept
  proc scan_master {db name} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
      return ""
    }
    return [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  }

  proc iterm_of {inst pin} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin} {
        return $iterm
      }
    }
    return ""
  }

  # the port whose clock reaches a flop, through clock gates and buffers
  proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set next ""
      foreach pin {CLK A} {
        set iterm [iterm_of $driver $pin]
        if {$iterm ne "" && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
          break
        }
      }
      if {$next eq ""} {
        return ""
      }
      set net $next
    }
    return ""
  }

  proc excluded {name patterns} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }

  proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan: no port $name"
    }
    return $bterm
  }

  # order by location: bands across the long side, every other band
  # reversed, starting at the band nearest the scan input
  proc order_by_location {insts} {
    set count [llength $insts]
    if {$count < 2} {
      return $insts
    }
    set xmin 1e18; set xmax -1e18; set ymin 1e18; set ymax -1e18
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set xmin [expr {min($xmin, $x)}]; set xmax [expr {max($xmax, $x)}]
      set ymin [expr {min($ymin, $y)}]; set ymax [expr {max($ymax, $y)}]
    }
    set width [expr {max(1.0, $xmax - $xmin)}]
    set height [expr {max(1.0, $ymax - $ymin)}]
    # bands as wide as the mean spacing of the flops
    set band [expr {max(270.0, sqrt($width * $height / $count))}]
    set horizontal [expr {$width >= $height}]
    set keyed {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      if {$horizontal} {
        set b [expr {int(($y - $ymin) / $band)}]
        set along [expr {$b % 2 ? -$x : $x}]
      } else {
        set b [expr {int(($x - $xmin) / $band)}]
        set along [expr {$b % 2 ? -$y : $y}]
      }
      lappend keyed [list $b $along [$inst getName] $inst]
    }
    set sorted [lsort -command [list apply {{a b} {
      foreach i {0 1} {
        set d [expr {[lindex $a $i] - [lindex $b $i]}]
        if {$d < 0} { return -1 }
        if {$d > 0} { return 1 }
      }
      return [string compare [lindex $a 2] [lindex $b 2]]
    }}] $keyed]
    set result {}
    foreach item $sorted {
      lappend result [lindex $item 3]
    }
    return $result
  }

  # Chains by clock branch first
  # In run routed-1 the chains ran by location alone, across the gated
  # branches of each clock, and hold repair put 3,817 of the top's 10,229
  # hold buffers in front of scan inputs. Each chain now takes the flops of
  # one branch (one clock net before the tree: a clock gate's output or the
  # port's) by location, and then goes on to the nearest branch that it has
  # not visited, so that most neighbours in a chain share a leaf of the
  # tree. On routed-1's global placement of the top, the core chain crossed
  # branches 19 times in place of 755, for 8% more wire.
  #
  # The chain's last flop drives scan_out, so it is a port register and its
  # clock must arrive with the other port registers'. In run routed-3 the
  # partition's core chain ended on a gated branch whose clock came 69 ps
  # after the port registers' mean at the slow corner. The branch that the
  # clock port drives directly, with no clock gate, now comes last, and ends
  # at the flop nearest the scan output.
  proc order {insts {port {}}} {
    set branches [dict create]
    foreach inst $insts {
      dict lappend branches [[iterm_of $inst CLK] getNet] $inst
    }
    set runs {}
    set free {}
    dict for {net members} $branches {
      if {$port ne {} && [llength [$net getBTerms]] > 0} {
        set free [order_by_location $members]
      } else {
        lappend runs [order_by_location $members]
      }
    }
    # start at the die's lower-left corner, where the scan ports stand
    set at {0 0}
    set result {}
    while {[llength $runs] > 0} {
      set best -1
      set best_distance 1e30
      set best_reversed 0
      set index 0
      foreach run $runs {
        foreach end {0 1} {
          set inst [lindex $run [expr {$end ? "end" : 0}]]
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
            set best_reversed $end
          }
        }
        incr index
      }
      set run [lindex $runs $best]
      set runs [lreplace $runs $best $best]
      if {$best_reversed} {
        set run [lreverse $run]
      }
      lappend result {*}$run
      set at [[lindex $run end] getLocation]
    }
    if {$free ne {}} {
      lassign [[lindex $free 0] getLocation] x y
      set first [expr {abs($x - [lindex $port 0]) + abs($y - [lindex $port 1])}]
      lassign [[lindex $free end] getLocation] x y
      set last [expr {abs($x - [lindex $port 0]) + abs($y - [lindex $port 1])}]
      if {$first < $last} {
        set free [lreverse $free]
      }
      lappend result {*}$free
      puts "scan: the chain ends on the free branch [[[iterm_of [lindex $free end] CLK] getNet] getName] at [[lindex $free end] getName]"
    }
    puts "scan: [dict size $branches] clock branches in a chain of [llength $result] flops"
    return $result
  }

  proc chains {} {
    set chains {}
    foreach spec $::env(SCAN_CHAINS) {
      lassign [split $spec :] clock bit
      dict set chains $clock $bit
    }
    return $chains
  }

  # Record each flop's connections, destroy it and create the scan flop
  # under the same name, in the same module, with its scan enable joined.
  # Its scan input stays open until the stitch.
  proc swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set patterns {}
    if {[info exists ::env(SCAN_EXCLUDE)]} {
      set patterns $::env(SCAN_EXCLUDE)
    }
    set chains [chains]
    set scan_en [[port_net $block scan_en] getNet]
    set skipped 0
    set swapped 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [scan_master $db [[$inst getMaster] getName]]
      if {$master eq ""} {
        continue
      }
      if {[excluded $name $patterns]} {
        incr skipped
        continue
      }
      set clock [clock_source [[iterm_of $inst CLK] getNet]]
      if {![dict exists $chains $clock]} {
        error "scan: $name is clocked from '$clock', which has no chain"
      }
      set nets {}
      foreach pin {CLK D QN} {
        set iterm [iterm_of $inst $pin]
        lappend nets $pin [$iterm getNet] [$iterm getModNet]
      }
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]
      set module [$inst getModule]
      odb::dbInst_destroy $inst
      set new [odb::dbInst_create $block $master $name]
      if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $new
      }
      $new setOrient $orient
      $new setLocation {*}$location
      $new setPlacementStatus $status
      foreach {pin net modnet} $nets {
        set iterm [iterm_of $new $pin]
        if {$net ne "NULL"} {
          $iterm connect $net
        }
        if {$modnet ne "NULL" && $modnet ne ""} {
          $iterm connect $modnet
        }
      }
      [iterm_of $new SE] connect $scan_en
      incr swapped
    }
    if {$swapped == 0} {
      error "scan: no flop swapped"
    }
    puts "scan: $swapped flops swapped, $skipped kept out by name"
  }

  # Stitch every scan flop into the chain of its clock, by location, from
  # scan_in[BIT] to scan_out[BIT].
  proc stitch {} {
    set block [ord::get_db_block]
    set chains [chains]
    set members [dict create]
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set si [iterm_of $inst SI]
      if {[$si getNet] ne "NULL"} {
        error "scan: [$inst getName] is stitched already"
      }
      set clock [clock_source [[iterm_of $inst CLK] getNet]]
      if {![dict exists $chains $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which has no chain"
      }
      dict lappend members $clock $inst
    }
    set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
    dict for {clock bit} $chains {
      if {![dict exists $members $clock]} {
        error "scan: no flop for the $clock chain"
      }
      set out [port_net $block "scan_out\[$bit\]"]
      set box [$out getBBox]
      set port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set flops [order [dict get $members $clock] $port]
      set previous [[port_net $block "scan_in\[$bit\]"] getNet]
      set index 0
      foreach flop $flops {
        [iterm_of $flop SI] connect $previous
        set previous [[iterm_of $flop QN] getNet]
        puts $report [list $bit $index [$flop getName]]
        incr index
      }
      # hand scan_out over from its tie cell to the last flop
      set old [$out getNet]
      $out disconnect
      if {$old ne "NULL"} {
        set loads 0
        foreach iterm [$old getITerms] {
          if {![$iterm isOutputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
          foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old
        }
      }

      # Drive the port through a buffer of its own, because the flow's port
      # buffering has run before the stitch. A level may name a delay cell
      # for it in FCE_SCAN_OUT_CELL, kept from the repair steps: a
      # partition's timing view gives the top the late clock-to-output of
      # its chain end, so the top's own hold repair never sees how early
      # that flop may switch.
      set last [lindex $flops end]
      set cell BUFx2_ASAP7_75t_L
      if {[info exists ::env(FCE_SCAN_OUT_CELL)] && $::env(FCE_SCAN_OUT_CELL) ne ""} {
        set cell $::env(FCE_SCAN_OUT_CELL)
      }
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        error "scan: no cell $cell for scan_out\[$bit\]"
      }
      set buffer [odb::dbInst_create $block $master "scan_out_buffer_$bit"]
      $buffer setLocation {*}[$last getLocation]
      $buffer setPlacementStatus PLACED
      set port_net [odb::dbNet_create $block "scan_out_net_$bit"]
      [iterm_of $buffer A] connect $previous
      [iterm_of $buffer Y] connect $port_net
      $out connect $port_net
      if {$cell ne "BUFx2_ASAP7_75t_L"} {
        # global_connect passes over a dont_touch cell, so tie its supply
        # pins here, before the mark
        foreach supply {VDD VSS} {
          set net [$block findNet $supply]
          if {$net eq "NULL"} {
            error "scan: no supply net $supply for scan_out_buffer_$bit"
          }
          [$buffer findITerm $supply] connect $net
        }
        $buffer setDoNotTouch 1
      }
      puts "scan: chain $bit on $clock, [llength $flops] flops, scan_out through $cell"
    }
    close $report
  }
}
