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

  # Disconnect a scan input and, with sweep, remove the buffers that drove
  # only it. The placement repair may have buffered a long shift link; once
  # the input leaves, each buffer or inverter whose output net has no load
  # left is destroyed with that net, up to the driving flop.
  proc detach {iterm sweep} {
    set net [$iterm getNet]
    $iterm disconnect
    set removed 0
    if {!$sweep} {
      return 0
    }
    while {$net ne "NULL"} {
      set driver ""
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
        break
      }
      if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set input [[iterm_of $driver A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
    return $removed
  }

  proc distance {from to} {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
  }

  # The chain's flops below a clock net, depth first, each node's branches
  # in order of their mean clock arrival, latest first
  proc tree_order {net members arrival} {
    set branches {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $members $inst]} {
        if {$pin eq "CLK"} {
          lappend leaves [list [dict get $arrival [$inst getName]] $inst]
        }
        continue
      }
      set master [[$inst getMaster] getName]
      if {!([regexp {^(BUF|HB|INV)} $master] && $pin eq "A") && !([string match ICG* $master] && $pin eq "CLK")} {
        continue
      }
      set output [iterm_of $inst [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      set below [tree_order [$output getNet] $members $arrival]
      if {[llength $below] == 0} {
        continue
      }
      set sum 0.0
      foreach flop $below {
        set sum [expr {$sum + [dict get $arrival [$flop getName]]}]
      }
      lappend branches [list [expr {$sum / [llength $below]}] $below]
    }
    set order {}
    foreach leaf [lsort -real -decreasing -index 0 $leaves] {
      lappend order [lindex $leaf 1]
    }
    foreach branch [lsort -real -decreasing -index 0 $branches] {
      lappend order {*}[lindex $branch 1]
    }
    return $order
  }

  # Stitch each chain again along the clock tree, once it is built
  #
  # A shift link holds by its own flop's clock-to-output, less the next
  # flop's scan-input hold time and the hold uncertainty: about 15 ps at the
  # fast corner where both flops hang on one leaf. Between flops on
  # different branches, the late and early derates act on every clock stage
  # below the point where the branches part, and the skew between the
  # branches adds to that. In run routed-5, chains ordered by location
  # within each clock gate's branch crossed leaves so often that 1,214 of
  # the partition's links took hold buffers after the tree.
  #
  # The chain now follows the tree depth first from the clock port, so that
  # consecutive flops share a leaf or part as low in the tree as they can,
  # and at each node it takes the branch with the latest mean arrival at
  # FCE_SCAN_ARRIVAL_CORNER first, so that a link that crosses branches runs
  # from a later clock to an earlier one. The shift period (10 ns) leaves
  # setup free for the longer wires between branches. Each link longer than
  # FCE_SCAN_LINK_REACH um leaves its flop through a FCE_SCAN_LINK_CELL:
  # in a first run of this stitch, a 15 fF scan wire on one flop's output
  # cost its functional path 4.4 ps of setup at sign-off.
  #
  # The chain's last flop, which drives scan_out, keeps its place, since it
  # is the port register of the chain (see order). The scan input's net,
  # with the port buffer of the flow, passes to the new first flop.
  # Called in the level's post-CTS hook, with the constraints read and the
  # clocks propagated; rewrites $RESULTS_DIR/scan_chains.txt.
  proc restitch {} {
    set block [ord::get_db_block]
    set corner $::env(FCE_SCAN_ARRIVAL_CORNER)
    set reach [expr {$::env(FCE_SCAN_LINK_REACH) * [$block getDbUnitsPerMicron]}]
    set link_master [[ord::get_db] findMaster $::env(FCE_SCAN_LINK_CELL)]
    if {$link_master eq "NULL"} {
      error "scan: no cell $::env(FCE_SCAN_LINK_CELL) for the long links"
    }

    set clocks [dict create]
    dict for {clock bit} [chains] {
      dict set clocks $bit $clock
    }

    # chains as stitched after global placement
    set file [open $::env(RESULTS_DIR)/scan_chains.txt]
    set chains [dict create]
    foreach line [split [read $file] "\n"] {
      if {[string trim $line] eq ""} {
        continue
      }
      lassign $line bit index name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan: no flop $name of chain $bit"
      }
      dict lappend chains $bit $inst
    }
    close $file

    # fast-corner arrival of each flop's clock, midway between early and late
    set arrival [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set arrival [$inst getName] [dict get $corners $corner]
      }
    }

    set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
    set removed 0
    dict for {bit flops} $chains {
      set clock_port [dict get $clocks $bit]

      # The ends from the database, which a rerun of this stage may hold
      # in another order than the file: the last flop drives the chain's
      # scan-out cell, and the first flop's scan input traces back through
      # buffers to the scan_in port.
      set out_cell [$block findInst "scan_out_buffer_$bit"]
      if {$out_cell eq "NULL"} {
        error "scan: no scan_out_buffer_$bit"
      }
      set last ""
      foreach other [[[iterm_of $out_cell A] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set last [$other getInst]
        }
      }
      set first ""
      foreach flop $flops {
        set net [[iterm_of $flop SI] getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
          if {[$block findBTerm "scan_in\[$bit\]"] in [$net getBTerms]} {
            set first $flop
            break
          }
          set driver ""
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
          if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
          }
          set net [[iterm_of $driver A] getNet]
        }
        if {$first ne ""} {
          break
        }
      }
      if {$first eq "" || $last eq "" || $last ni $flops} {
        error "scan: chain $bit has no traced ends"
      }
      set scan_in [[iterm_of $first SI] getNet]
      set body [lsearch -all -inline -not -exact $flops $last]

      # order by the tree, latest branch first
      set members [dict create]
      foreach flop $body {
        dict set members $flop 1
      }
      set order [tree_order [[port_net $block $clock_port] getNet] $members $arrival]
      set missed [expr {[llength $body] - [llength $order]}]
      if {$missed != 0} {
        error "scan: $missed flops of chain $bit are not below the $clock_port tree"
      }
      lappend order $last

      # detach every scan input, then join them in the new order
      # (the first keeps the scan input's net and its port buffer)
      foreach flop $flops {
        incr removed [detach [iterm_of $flop SI] [expr {$flop ne $first}]]
      }
      set previous $scan_in
      set index 0
      set last_flop ""
      set buffered 0
      foreach flop $order {
        # Drive a link longer than the reach through a buffer beside its
        # flop, so that the flop's functional path sees no long scan wire.
        if {$last_flop ne "" && [distance $last_flop $flop] > $reach} {
          set buffer [odb::dbInst_create $block $link_master "scan_link_buffer_${bit}_$index"]
          $buffer setLocation {*}[$last_flop getLocation]
          $buffer setPlacementStatus PLACED
          set link [odb::dbNet_create $block "scan_link_net_${bit}_$index"]
          [iterm_of $buffer A] connect $previous
          [iterm_of $buffer Y] connect $link
          set previous $link
          incr buffered
        }
        [iterm_of $flop SI] connect $previous
        set previous [[iterm_of $flop QN] getNet]
        set last_flop $flop
        puts $report [list $bit $index [$flop getName]]
        incr index
      }
      puts "scan: chain $bit stitched again along the $clock_port tree, [llength $order] flops, $buffered links over $::env(FCE_SCAN_LINK_REACH) um through $::env(FCE_SCAN_LINK_CELL)"
    }
    close $report
    puts "scan: $removed buffers of the former links removed"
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
