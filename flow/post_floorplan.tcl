# After the floorplan: the level's own floorplan hook, the macro clock gates'
# size, and the swap to scan flip-flops

source $::env(FCE_FLOORPLAN_TCL)

# A gate that clocks a macro drives the macro's clock pin and its wire alone,
# and the x1 gate that synthesis instantiates drove it at 0.41 ns at the slow
# corner, against Liberty's 0.32 ns. The flow may not resize clock gates, so
# give those gates the x3 drive here (same pins and function).
set fce_db [ord::get_db]
set fce_resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^ICGx1_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "GCLK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        $inst swapMaster [$fce_db findMaster ICGx3_ASAP7_75t_$vt]
        incr fce_resized
        break
      }
    }
  }
}
puts "clock gates: $fce_resized macro clock gates sized to x3"

source $::env(FCE_FLOW_DIR)/scan_insert.tcl
fce_scan::swap
