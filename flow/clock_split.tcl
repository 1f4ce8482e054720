# Split wide leaf nets of the clock tree
#
# The tree builder clusters the sinks of a large clock net, but the small
# trees behind the clock gates get no sink clustering: a branch buffer at
# one end of a delay line drives its flops over 50 um. Routed on M2 and M3,
# such leaf nets reached 110 ps of clock slew at the typical corner in run
# routed-3, against 60 ps. This step cuts the sinks of every leaf net that
# is wider than FCE_CLOCK_SPLIT_SPAN um into groups no wider than that, by
# halving the longer side of the group at the median, and gives each group
# a copy of the leaf buffer at its centre, driven from the same net as the
# original. Every sink keeps one buffer of the same cell between it and the
# branch above, so the balance of the tree holds. Nets that reach a macro
# are left as the builder made them.

namespace eval clock_split {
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

  proc run {span_um} {
    set block [ord::get_db_block]
    set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
    # collect first: the split creates nets
    set leaves {}
    foreach net [$block getNets] {
      set driver ""
      set sinks {}
      set leaf 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[string match clkbuf_* [$inst getName]] || [[$inst getMaster] isBlock]} {
          set leaf 0
        } else {
          lappend sinks $iterm
        }
      }
      if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
      }
      if {$leaf && [llength $sinks] > 1 && [llength [$net getBTerms]] == 0} {
        lappend leaves [list $net $driver $sinks]
      }
    }

    set split 0
    set added 0
    foreach leaf $leaves {
      lassign $leaf net driver sinks
      set groups [groups $sinks $span]
      if {[llength $groups] < 2} {
        continue
      }
      set buffer [$driver getInst]
      set master [$buffer getMaster]
      set input ""
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set parent [$input getNet]

      # the original buffer keeps the group nearest to it
      lassign [centre $driver] dx dy
      set nearest 0
      set best 1e18
      set index 0
      foreach group $groups {
        lassign [extent $group] xmin ymin xmax ymax
        set distance [expr {abs(($xmin + $xmax) / 2 - $dx) + abs(($ymin + $ymax) / 2 - $dy)}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }

      set index 0
      foreach group $groups {
        lassign [extent $group] xmin ymin xmax ymax
        set x [expr {($xmin + $xmax) / 2 - [$master getWidth] / 2}]
        set y [expr {($ymin + $ymax) / 2 - [$master getHeight] / 2}]
        if {$index == $nearest} {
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
      puts "clock split: [$net getName], [llength $sinks] sinks in [llength $groups] groups"
    }
    puts "clock split: $split leaf nets wider than $span_um um split, $added buffers added"
  }
}

clock_split::run $::env(FCE_CLOCK_SPLIT_SPAN)
