# Place the clock tree's leaf buffers at their sinks
#
# The tree builder clusters the sinks of a clock port's own tree, but the
# small trees behind the clock gates are bare H-trees: each branch buffer
# at the last level drives its flops directly, from a point of the H-tree
# that the builder moves out of the macros' blockages. In run routed-3 the
# partition's gated delay-line trees had leaf buffers 50 to 70 um from
# their flops, at the edge of a memory, and routed on M2 and M3 these leaf
# nets reached 110 ps of clock slew at the typical corner, against 60 ps.
#
# In the gated trees, this step moves each leaf buffer that stands more
# than FCE_CLOCK_LEAF_REACH um from the centre of its sinks to that centre,
# with the builder's dummy loads on its net, and cuts every leaf net wider
# than FCE_CLOCK_GATED_SPAN um in halves. Each half gets a copy of the leaf
# buffer at its centre, driven from the same net as the original, so that
# every sink keeps one buffer of the same cell between it and the branch
# above. In the ports' own trees it only halves the leaf nets wider than
# FCE_CLOCK_SPLIT_SPAN um. Nets that reach a macro are left as they were.
#
# Splitting every leaf net wider than 20 um (the builder's cluster
# diameter) added 113 buffers on the same floorplan, and the nets above
# them reached 0.42 ns of slew at the slow corner, against 0.32 ns. Moving
# the gated trees' leaf buffers alone, with a split at 100 um, left the
# gated nets 46 to 55 um wide at up to 60.3 ps.

namespace eval clock_leaves {
  proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # bounding box of a group of sinks: {xmin ymin xmax ymax}
  proc extent {group} {
    set xmin 1e18; set ymin 1e18; set xmax -1e18; set ymax -1e18
    foreach sink $group {
      lassign [centre $sink] x y
      set xmin [expr {min($xmin, $x)}]; set xmax [expr {max($xmax, $x)}]
      set ymin [expr {min($ymin, $y)}]; set ymax [expr {max($ymax, $y)}]
    }
    list $xmin $ymin $xmax $ymax
  }

  # halve each group across its longer side until none is wider than span
  proc groups {sinks span} {
    set done {}
    set open [list $sinks]
    while {[llength $open] > 0} {
      set group [lindex $open 0]
      set open [lrange $open 1 end]
      lassign [extent $group] xmin ymin xmax ymax
      if {[llength $group] < 2 || max($xmax - $xmin, $ymax - $ymin) <= $span} {
        lappend done $group
        continue
      }
      set axis [expr {$xmax - $xmin >= $ymax - $ymin ? 0 : 1}]
      set keyed {}
      foreach sink $group {
        lappend keyed [list [lindex [centre $sink] $axis] [[$sink getInst] getName] $sink]
      }
      set keyed [lsort -index 1 $keyed]
      set keyed [lsort -integer -index 0 $keyed]
      set half [expr {[llength $keyed] / 2}]
      lappend open [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 2}]
      lappend open [lmap item [lrange $keyed $half end] {lindex $item 2}]
    }
    return $done
  }

  # whether the clock of a net comes from a port through buffers and
  # inverters alone (the tree's, its delay buffers and the port repair's)
  proc on_port_tree {net} {
    while {1} {
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      set inst ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq "" || ![string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} {
        return 0
      }
      set net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net in {"" NULL}} {
        return 0
      }
    }
  }

  proc run {reach_um gated_span_um span_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set gated_span [expr {round($gated_span_um * $dbu)}]
    set port_span [expr {round($span_um * $dbu)}]
    # collect first: the split creates nets
    set leaves {}
    foreach net [$block getNets] {
      set driver ""
      set sinks {}
      set dummies {}
      set leaf 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[string match clkbuf_* [$inst getName]] || [[$inst getMaster] isBlock]} {
          set leaf 0
        } elseif {[string match clkload* [$inst getName]]} {
          lappend dummies $inst
        } else {
          lappend sinks $iterm
        }
      }
      if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
      }
      if {$leaf && [llength $sinks] > 0 && [llength [$net getBTerms]] == 0} {
        lappend leaves [list $net $driver $sinks $dummies]
      }
    }

    set moved 0
    set split 0
    set added 0
    set gated 0
    foreach leaf $leaves {
      lassign $leaf net driver sinks dummies
      set buffer [$driver getInst]
      set on_port [on_port_tree $net]
      set span [expr {$on_port ? $port_span : $gated_span}]
      if {!$on_port} {
        incr gated
      }
      set master [$buffer getMaster]
      set width [$master getWidth]
      set height [$master getHeight]

      # move a gated tree's leaf buffer and its dummy loads to the sinks
      lassign [extent $sinks] xmin ymin xmax ymax
      lassign [centre $driver] dx dy
      set off [expr {abs(($xmin + $xmax) / 2 - $dx) + abs(($ymin + $ymax) / 2 - $dy)}]
      if {!$on_port && $off > $reach} {
        set x [expr {($xmin + $xmax) / 2 - $width / 2}]
        set y [expr {($ymin + $ymax) / 2 - $height / 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach dummy $dummies {
          $dummy setLocation $x $y
          $dummy setPlacementStatus PLACED
        }
        incr moved
        puts [format "clock leaves: moved %s %.1f um to its %d sinks" [$buffer getName] [expr {double($off) / $dbu}] [llength $sinks]]
      }

      # split the widest nets
      set groups [groups $sinks $span]
      if {[llength $groups] < 2} {
        continue
      }
      set input ""
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set parent [$input getNet]
      set index 0
      foreach group $groups {
        lassign [extent $group] xmin ymin xmax ymax
        set x [expr {($xmin + $xmax) / 2 - $width / 2}]
        set y [expr {($ymin + $ymax) / 2 - $height / 2}]
        if {$index == 0} {
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
        } else {
          set name "clksplit_[incr added]"
          set copy [odb::dbInst_create $block $master $name]
          $copy setLocation $x $y
          $copy setPlacementStatus PLACED
          set copy_net [odb::dbNet_create $block "${name}_net"]
          $copy_net setSigType CLOCK
          foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $parent
            } elseif {[$iterm isOutputSignal]} {
              $iterm connect $copy_net
            }
          }
          foreach sink $group {
            $sink disconnect
            $sink connect $copy_net
          }
        }
        incr index
      }
      incr split
      puts "clock leaves: split [$net getName], [llength $sinks] sinks in [llength $groups] groups"
    }
    puts "clock leaves: $moved of $gated gated leaf buffers moved to their sinks, of [llength $leaves] leaf nets $split split with $added buffers"
  }
}

clock_leaves::run $::env(FCE_CLOCK_LEAF_REACH) $::env(FCE_CLOCK_GATED_SPAN) $::env(FCE_CLOCK_SPLIT_SPAN)
