# Hang each clock gate on its clock's register tree
#
# The tree builder puts clock gates on the tree of the macros (the memories
# and, at the top, the partitions), and balances each gate against the
# register tree with a chain of delay buffers of its own. The gated and
# the free registers then share no clock buffer below the clock port: at
# the top of run routed-7 they parted at the root, so the 5% early and late
# derates on about 420 ps of insertion were never returned as
# reconvergence credit, and the paths between the two took 1,712 hold
# buffers at a median skew of 52.2 ps.
#
# This step moves each gate, or a buffer of the chain above it that serves
# that gate alone, onto a net of the register tree (the nets below the
# builder's register root that drive buffers alone, and the delay chain
# above that root). It aims at the arrival that sets the gate's registers
# level with the free registers: their mean arrival at corner
# FCE_GATE_TAP_CORNER, midway between early and late. A gate that clocks a
# macro aims at the arrival that it has (the memories are clocked early on
# purpose, flow/macro_clock_lead.tcl), and may come earlier but not later.
# Among the nets within FCE_GATE_TAP_REACH um of the moved pin that match
# the aim within FCE_GATE_TAP_TOLERANCE ps, with up to FCE_GATE_TAP_BUFFERS
# new copies of the builder's delay buffer between net and pin, the latest
# net is taken, so that the gated and the free registers share as much of
# the tree as the arrivals allow. The buffers left without a load are
# removed, and a gate for which no net matches stays where it was.
#
# The moved pins load the register tree's nets, so the first round misses
# its aim by up to about 25 ps. Two more rounds, timed with the moved
# pins' wires, give each moved gate that stands more than the tolerance off
# one buffer more, or take out one that this step added. Planning a late
# gate again on another net moved the loads again and did not settle, so
# such a gate stays and is listed. The last lines of the step give each
# gate's registers against the free registers' mean as left.
#
# On the partition's tree a trial of this step put 37 of 59 gates on a
# register tree of 653 registers and 17 nets, and delayed it by 30 to
# 100 ps: the partition does not run it.

namespace eval clock_gate_taps {
  variable corner

  proc is_buffer {inst} {
    string match {[BI][UN][FV]*} [[$inst getMaster] getName]
  }

  proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
  }

  proc output_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc input_of {inst} {
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
    return NULL
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # the loads of a net, leaving out the tree builder's dummy loads
  proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    return $loads
  }

  proc dummy_loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
    return $loads
  }

  proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # clock arrival at a pin in ps, midway between early and late, rising
  proc arrival {iterm} {
    variable corner
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock gate taps: no timing pin $name"
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach {clock corners} $times {
      if {[dict exists $corners $corner]} {
        return [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    error "clock gate taps: no rising clock arrival at $name at corner $corner"
  }

  # sinks below a net through buffers: registers, gates and macros
  proc sinks {net} {
    set found {}
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_buffer $inst]} {
        set out [output_of $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks [$out getNet]]
        }
      } else {
        lappend found $load
      }
    }
    return $found
  }

  # every net below a net through buffers, the net itself included
  proc subtree {net} {
    set nets [list $net]
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_buffer $inst]} {
        set out [output_of $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets {*}[subtree [$out getNet]]
        }
      }
    }
    return $nets
  }

  # a later net, or as late a net with a smaller error
  proc better {key other} {
    lassign $key at error
    lassign $other other_at other_error
    expr {$at > $other_at || ($at == $other_at && $error < $other_error)}
  }

  proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
  }

  # distance in um from a point to a net's pins' bounding box
  proc reach {net point} {
    lassign $point x y
    set box [$net getTermBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    expr {($dx + $dy) / 1000.0}
  }

  # arrival on a net at the load pin nearest to a point
  proc arrival_near {net point} {
    lassign $point x y
    set best ""
    set best_distance 1e18
    foreach load [loads_of $net] {
      lassign [location $load] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $load
      }
    }
    arrival $best
  }

  # put count new buffers of master between net and pin, beside the pin
  proc chain_to {pin net count master name} {
    set block [ord::get_db_block]
    lassign [location $pin] x y
    $pin disconnect
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $master "${name}_[incr ::clock_gate_taps::made]"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block "[$buffer getName]_net"]
      $out setSigType CLOCK
      [input_of $buffer] connect $net
      [output_of $buffer] connect $out
      set net $out
    }
    $pin connect $net
  }

  # remove the buffers above a net that has lost its last load
  proc prune {net} {
    set gone 0
    while {[llength [loads_of $net]] == 0} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        break
      }
      set above [[input_of [$driver getInst]] getNet]
      foreach dummy [dummy_loads_of $net] {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr gone
      set net $above
    }
    return $gone
  }

  # the register root of a clock port, or NULL
  proc register_root {clock} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {[string match "clkbuf_regs_*_$clock" [$inst getName]]} {
        return $inst
      }
    }
    return NULL
  }

  proc free_mean {port_net} {
    set free {}
    foreach sink [sinks $port_net] {
      set inst [$sink getInst]
      if {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
        lappend free [arrival $sink]
      }
    }
    if {[llength $free] == 0} {
      return ""
    }
    mean $free
  }

  # mean arrival of a gate's registers, or "" where it clocks a macro
  proc gated_mean {gate} {
    set gated {}
    foreach sink [sinks [[output_of $gate] getNet]] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        return ""
      }
      lappend gated [arrival $sink]
    }
    if {[llength $gated] == 0} {
      return ""
    }
    mean $gated
  }

  # the register tree of a clock port: the nets below the builder's
  # register root, and the chain of buffers that leads to it from the port
  proc register_nets {bterm root} {
    set port_net [$bterm getNet]
    set nets [subtree [[output_of $root] getNet]]
    set net [[input_of $root] getNet]
    while {$net ne $port_net} {
      lappend nets $net
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        error "clock gate taps: the chain above [$root getName] does not lead to [$bterm getName]"
      }
      set net [[input_of [$driver getInst]] getNet]
    }
    return $nets
  }

  proc made_here {net} {
    set driver [driver_of $net]
    expr {$driver ne "NULL" && [string match clkgate_tap_* [[$driver getInst] getName]]}
  }

  # One round: each gate whose registers stand more than the tolerance from
  # the free registers' mean, or that is not on the register tree, is
  # planned again and moved. Returns the number of gates moved.
  proc round {ports number} {
    variable targets
    variable master
    variable step
    variable report
    set tolerance $::env(FCE_GATE_TAP_TOLERANCE)
    set reach_limit $::env(FCE_GATE_TAP_REACH)
    set most_new $::env(FCE_GATE_TAP_BUFFERS)
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    set plans {}
    set trims {}
    foreach bterm $ports {
      set clock [$bterm getName]
      set root [register_root $clock]
      if {$root eq "NULL"} {
        if {$number == 1} {
          puts "clock gate taps: $clock has no register tree of its own, its gates stay"
        }
        continue
      }
      set port_net [$bterm getNet]
      set register_nets [register_nets $bterm $root]
      set taps {}
      foreach net $register_nets {
        if {[made_here $net] || [llength [loads_of $net]] == 0} {
          continue
        }
        set only_buffers 1
        foreach load [loads_of $net] {
          if {![is_buffer [$load getInst]]} {
            set only_buffers 0
          }
        }
        if {$only_buffers} {
          lappend taps $net
        }
      }
      set free_mean [free_mean $port_net]
      if {$free_mean eq ""} {
        puts "clock gate taps: $clock has no free register, its gates stay"
        continue
      }

      # the gates, and at the first round the builder's delay buffers
      set gates {}
      set delays {}
      foreach net [subtree $port_net] {
        set driver [driver_of $net]
        if {$number == 1 && $driver ne "NULL" && [string match *delaybuf_* [[$driver getInst] getName]]} {
          set master [[$driver getInst] getMaster]
          lappend delays [expr {[arrival $driver] - [arrival [input_of [$driver getInst]]]}]
        }
        foreach load [loads_of $net] {
          if {[is_gate [$load getInst]] && [[$load getMTerm] getName] eq "CLK"} {
            lappend gates [$load getInst]
          }
        }
      }
      if {$number == 1} {
        if {[llength $delays] == 0} {
          set master [$root getMaster]
          set step [expr {[arrival [output_of $root]] - [arrival [input_of $root]]}]
        } else {
          set step [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
        }
        puts [format "clock gate taps: %s, free registers at %.1f ps, %d gates, %d register tree nets to join, %s of %.1f ps to add" \
          $clock $free_mean [llength $gates] [llength $taps] [$master getName] $step]
      }

      foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set now [arrival $clock_pin]
        set gated [gated_mean $gate]
        if {![dict exists $targets [$gate getName]]} {
          dict set targets [$gate getName] $now
        }
        if {$gated eq ""} {
          set offset [expr {$now - [dict get $targets [$gate getName]]}]
        } else {
          set offset [expr {$gated - $free_mean}]
        }
        set on_tree [expr {[$clock_pin getNet] in $register_nets}]
        dict set report [$gate getName] [list $offset $on_tree [expr {$gated eq "" ? "memory" : "registers"}]]
        if {$on_tree && abs($offset) <= $tolerance} {
          continue
        }
        set early_only [expr {$gated eq ""}]

        # After the first round a moved gate only gains a buffer, or loses
        # one that this step added, so that the taps' loads stay as timed.
        if {$number != 1} {
          if {!$on_tree || $number == 0} {
            continue
          }
          set net [$clock_pin getNet]
          if {$offset < -$tolerance} {
            lappend trims [list $gate add $offset]
          } elseif {[made_here $net] && [llength [loads_of $net]] == 1} {
            lappend trims [list $gate remove $offset]
          } else {
            # Planned again, a late gate moved the loads on the taps and
            # the rounds did not settle: it stays.
            puts [format "clock gate taps: round %d, %s stays %+.1f ps late, with no buffer of this step above it" \
              $number [$gate getName] $offset]
          }
          continue
        }
        set shift [expr {-$offset}]

        # The pins that may move: the gate's own, and the input of each
        # buffer above it whose net serves this gate alone, up to a net
        # of the register tree that this step did not make.
        set candidates [list $clock_pin]
        set net [$clock_pin getNet]
        while {[llength [loads_of $net]] == 1 && !($net in $taps)} {
          set driver [driver_of $net]
          if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
          }
          set input [input_of [$driver getInst]]
          lappend candidates $input
          set net [$input getNet]
        }

        # the latest net first, then the smaller error, then fewer buffers
        set best ""
        foreach pin $candidates {
          set point [location $pin]
          set wanted [expr {[arrival $pin] + $shift}]
          foreach tap $taps {
            if {$tap eq [$pin getNet]} {
              continue
            }
            set distance [reach $tap $point]
            if {$distance > $reach_limit} {
              continue
            }
            set at [arrival_near $tap $point]
            set count [expr {max(0, round(($wanted - $at) / $step))}]
            set error [expr {$at + $count * $step - $wanted}]
            if {abs($error) > $tolerance || $count > $most_new} {
              continue
            }
            # A memory keeps its lead: its clock may come earlier, not
            # later. So may a gate that is planned again for being late.
            if {$early_only && $error > 0} {
              continue
            }
            set key [list [expr {round($at)}] [expr {abs($error)}] $count]
            if {$best eq "" || [better $key [lindex $best 0]]} {
              set best [list $key $pin $tap $count $error $distance]
            }
          }
        }
        if {$best eq ""} {
          puts [format "clock gate taps: round %d, %s stays at %.1f ps (%+.1f ps), no register tree net within %s um matches" \
            $number [$gate getName] $now $offset $reach_limit]
          continue
        }
        lassign $best key pin tap count error distance
        lappend plans [list $gate $pin $tap $count $now $offset $error $distance]
      }
    }

    # move the pins, then remove the buffers left without a load
    foreach plan $plans {
      lassign $plan gate pin tap count now offset error distance
      set old_net [$pin getNet]
      set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      chain_to $pin $tap $count $master clkgate_tap
      set gone [prune $old_net]
      variable added
      variable removed
      incr added $count
      incr removed $gone
      puts [format "clock gate taps: round %d, %s at %.1f ps (%+.1f ps): %s joins %s (%.1f um) through %d new buffers (%+.1f ps), %d buffers removed" \
        $number [$gate getName] $now $offset $pin_name [$tap getName] $distance $count $error $gone]
    }
    foreach trim $trims {
      lassign $trim gate action offset
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      variable added
      variable removed
      if {$action eq "add"} {
        chain_to $clock_pin $net 1 $master clkgate_tap
        incr added
      } else {
        set above [[input_of [[driver_of $net] getInst]] getNet]
        $clock_pin disconnect
        $clock_pin connect $above
        incr removed [prune $net]
      }
      puts [format "clock gate taps: round %d, %s %+.1f ps, one buffer %s" $number [$gate getName] $offset \
        [expr {$action eq "add" ? "added" : "taken out"}]]
    }
    return [expr {[llength $plans] + [llength $trims]}]
  }

  proc run {} {
    variable corner $::env(FCE_GATE_TAP_CORNER)
    variable made 0
    variable targets [dict create]
    variable report [dict create]
    variable added 0
    variable removed 0
    set block [ord::get_db_block]

    set ports {}
    foreach clock [sta::all_clocks] {
      foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && $bterm ni $ports} {
          lappend ports $bterm
        }
      }
    }
    if {[llength $ports] == 0} {
      error "clock gate taps: no clock port"
    }

    # The first round moves the gates, and two more correct them with the
    # moved pins' wires and loads timed.
    for {set number 1} {$number <= 3} {incr number} {
      set count [round $ports $number]
      puts "clock gate taps: round $number moved $count gates"
      if {$count == 0} {
        break
      }
    }

    # the gates as left: the report of a last round that moves nothing
    set report [dict create]
    set saved $::env(FCE_GATE_TAP_REACH)
    set ::env(FCE_GATE_TAP_REACH) -1
    round $ports 0
    set ::env(FCE_GATE_TAP_REACH) $saved
    set on_tree 0
    dict for {name entry} $report {
      lassign $entry offset tree kind
      incr on_tree $tree
      puts [format "clock gate taps: %s, %s %+.1f ps from %s, %s" $name $kind $offset \
        [expr {$kind eq "memory" ? "its arrival before the step" : "the free registers' mean"}] \
        [expr {$tree ? "on the register tree" : "on the macro tree"}]]
    }
    puts "clock gate taps: [dict size $report] gates, $on_tree on the register tree, $added buffers added and $removed removed"
  }
}

clock_gate_taps::run
