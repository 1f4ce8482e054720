# Partition views, one corner a session
#
# Run once for each corner: with several corners loaded, every timing view
# gets the slow corner's clock-to-output.

set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_STAGE)
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)

# read this corner's libraries and the routed block
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$stage.odb

# Read the stage's constraints without the input drivers, because
# write_timing_model counts the clock port's driving cell into every arc.
set source [open $results/$stage.sdc]
set constraints [open $::env(OBJECTS_DIR)/abstract_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# time with the extracted wires where the block is routed
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# write the views
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
puts "abstract: wrote $results/${design}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  puts "abstract: wrote $results/$design.lef"

  # Before routing, the block's layers are not all occupied yet, so the
  # bloated view leaves some open and the top would route over wires that
  # the block adds later. Block every signal layer over the whole block.
  if {$stage ne "6_final"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rect [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
      [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set top [string range $::env(MAX_ROUTING_LAYER) 1 end]
    set file [open $results/$design.lef]
    set text [read $file]
    close $file
    set added ""
    for {set layer 1} {$layer <= $top} {incr layer} {
      if {![regexp "\n    LAYER M$layer ;" $text]} {
        append added "    LAYER M$layer ;\n$rect\n"
      }
    }
    if {![regsub {\n  OBS\n} $text "\n  OBS\n$added" text]} {
      error "abstract: no OBS section in $results/$design.lef"
    }
    set file [open $results/$design.lef w]
    puts -nonewline $file $text
    close $file
    puts "abstract: blocked the open layers up to M$top over the block"
  }
}
