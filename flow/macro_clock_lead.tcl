# Memory clock lead

# Tap each memory's clock gate further up its branch. The kit's memories
# need 50 ps of hold on every input, and the tree clocks each memory gate at
# the end of the delay chain that balances its branch against the register
# tree (and, at the top, the partitions), level with or after the registers
# that write the memory. Moving the gate FCE_MACRO_CLOCK_LEAD delay buffers
# up the chain clocks the memory early instead of padding each of its
# inputs.
set macro_lead $::env(FCE_MACRO_CLOCK_LEAD)
# The buffers that a gate may climb: the builder's delay buffers, and where
# FCE_MACRO_LEAD_CELLS names them, other tree buffers too (the partition's
# coefficient memory gates hang on a leaf buffer below their delay chain).
set lead_cells {*delaybuf_*}
if {[info exists ::env(FCE_MACRO_LEAD_CELLS)]} {
  set lead_cells $::env(FCE_MACRO_LEAD_CELLS)
}
set moved_gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set gated_clock [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set drives_memory 0
  foreach load [get_cells -of_objects [get_pins -of_objects $gated_clock -filter "direction == input"]] {
    if {[[[sta::sta_to_db_inst $load] getMaster] isBlock]} {
      set drives_memory 1
    }
  }
  if {!$drives_memory} {
    continue
  }

  # Where FCE_MACRO_LEAD_SETUP is set, move only the gates whose memories
  # keep that much setup slack on every input, timed with the tree
  # propagated, since the lead comes off their setup.
  if {[info exists ::env(FCE_MACRO_LEAD_SETUP)]} {
    set worst 1e9
    foreach load [get_cells -of_objects [get_pins -of_objects $gated_clock -filter "direction == input"]] {
      foreach pin [get_pins -of_objects $load -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst < $::env(FCE_MACRO_LEAD_SETUP)} {
      puts [format "clock tree: [get_full_name $gate] stays, its memory's setup slack is %.1f ps" $worst]
      continue
    }
  }

  # walk up the delay buffers
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set old_net [get_nets -of_objects $clock_pin]
  set tap $old_net
  set skipped {}
  while {[llength $skipped] < $macro_lead} {
    set driver [get_cells -of_objects [get_pins -of_objects $tap -filter "direction == output"]]
    set climbs 0
    foreach pattern $lead_cells {
      if {[string match $pattern [get_full_name $driver]]} {
        set climbs 1
      }
    }
    if {!$climbs} {
      break
    }
    lappend skipped [get_full_name $driver]
    set tap [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  }
  if {$skipped eq {}} {
    puts "clock tree: [get_full_name $gate] has no buffer above it that it may climb"
    continue
  }

  disconnect_pin $old_net $clock_pin
  connect_pin $tap $clock_pin

  # remove the delay buffers left without a load
  set removed {}
  while {[llength [get_pins -quiet -of_objects $old_net -filter "direction == input"]] == 0} {
    set driver [get_cells -of_objects [get_pins -of_objects $old_net -filter "direction == output"]]
    set input_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    lappend removed [get_full_name $driver]
    delete_instance $driver
    delete_net $old_net
    set old_net $input_net
  }
  puts "clock tree: [get_full_name $gate] moved above [join $skipped {, }]"
  puts "clock tree:   removed [llength $removed] buffers [join $removed {, }]"
  incr moved_gates
}
puts "clock tree: $moved_gates memory clock gates moved up to $macro_lead buffers"
