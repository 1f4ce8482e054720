# Give each register that hangs on a clock trunk net a leaf buffer of its own
#
# The tree builder can leave a register on a net that drives leaf buffers:
# in run routed-6 the top's u_reset_control/g_partition_sample[0].config_reset_n
# hung on the sample clock's net clknet_1_1_0_sample_clk_regs, which drives
# twelve leaf buffers across the west strip, 83 um from the net's driver, and
# read 76.7 ps of clock slew at the typical corner against the
# specification's 60 ps. Its peers sit one leaf buffer further down.
#
# This step finds every clock net that is driven by a tree buffer (clkbuf_*)
# and drives at least two tree buffers and one register, and puts a copy of
# the net's leaf buffer cell beside each such register, driven from the
# trunk net, with the register alone on its output. The register then has
# the same number of buffers above it as its peers and a short leaf net.
# Clock gates and hardened blocks on a trunk net are left there: the tree
# builder balances them as sinks of their own. Detailed placement after the
# repair legalises the new buffers.

namespace eval trunk_registers {
  proc is_buffer {inst} {
    string match {[BI][UN][FV]*} [[$inst getMaster] getName]
  }

  proc run {} {
    set block [ord::get_db_block]
    # collect first: the step creates nets
    set trunks {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set buffers {}
      set registers {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[string match clkbuf_* [$inst getName]]} {
          lappend buffers $inst
        } elseif {[string match clkload* [$inst getName]] || [$master isBlock]
                  || [string match ICG* [$master getName]] || [is_buffer $inst]} {
          continue
        } else {
          lappend registers $iterm
        }
      }
      if {$driver ne "" && [string match clkbuf_* [$driver getName]]
          && [llength $buffers] >= 2 && [llength $registers] > 0} {
        lappend trunks [list $net $buffers $registers]
      }
    }

    set added 0
    foreach trunk $trunks {
      lassign $trunk net buffers registers
      set master [[lindex $buffers 0] getMaster]
      foreach register $registers {
        set inst [$register getInst]
        lassign [$inst getLocation] x y
        set name "clktrunk_leaf_[incr added]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block "${name}_net"]
        $leaf setSigType CLOCK
        foreach iterm [$buffer getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          } elseif {[$iterm isOutputSignal]} {
            $iterm connect $leaf
          }
        }
        $register disconnect
        $register connect $leaf
        puts "trunk registers: [$inst getName] moved from trunk net [$net getName] ([llength $buffers] tree buffers) to its own leaf buffer $name"
      }
    }
    puts "trunk registers: $added registers on [llength $trunks] trunk nets given a leaf buffer"
  }
}

trunk_registers::run
