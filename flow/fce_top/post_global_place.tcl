# Top, after global placement: the scan stitch, then the port buffers back
# to their pins
#
# The flow buffers every port before global placement, and the placer then
# pulls a buffer toward its loads. In run routed-1 the buffer of scan_in[4]
# stood 145 um from its pin on the south edge, next to the partition that
# it feeds, and the port's own wire gave the buffer's input a slew of
# 0.362 ns against Liberty's 0.32 ns. A port buffer that stands more than
# FCE_PORT_BUFFER_REACH um from its pin is moved next to the pin, so that
# the repair after placement buffers the long wire behind it.

source $::env(FCE_FLOW_DIR)/post_global_place.tcl

namespace eval fce_ports {
  proc pull_buffers {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] != 1} {
        continue
      }
      set inst [[lindex $iterms 0] getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]] || [$master isBlock]} {
        continue
      }
      set pins [$bterm getBPins]
      if {[llength $pins] == 0} {
        continue
      }
      set box [lindex [[lindex $pins 0] getBoxes] 0]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set at [$inst getBBox]
      set distance [expr {abs([$at xMin] - $px) + abs([$at yMin] - $py)}]
      if {$distance <= $reach * $dbu} {
        continue
      }
      # lower-left corner inside the core, next to the pin
      set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts [format "ports: %s of %s moved %.1f um, to its pin" [$inst getName] [$bterm getName] [expr {$distance / double($dbu)}]]
      incr moved
    }
    puts "ports: $moved port buffers moved to their pins"
  }
}

fce_ports::pull_buffers $::env(FCE_PORT_BUFFER_REACH)
