# ECO 1 timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set out [open $::env(REPORTS_DIR)/eco_timing.txt w]
proc say {text} {
  puts $text
  puts $::out $text
}

# the split leaf and its copy
foreach net [get_nets -hierarchical *u_packet_parser/output_clk*] {
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  set worst 0
  foreach sink $sinks {
    if {[get_property $sink slew_max] > $worst} { set worst [get_property $sink slew_max] }
  }
  say [format "leaf %-52s %3d sinks, worst slew %.1f ps" [get_full_name $net] [llength $sinks] $worst]
}

# the worst clock slew of every register and macro clock pin
set worst 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
say [format "worst clock slew %.1f ps at %s" $worst $worst_pin]

# slack of the registers that the change touched, and of the design
set changed [get_cells -quiet {u_packet_parser/destination* u_packet_parser/coefficient_port* u_packet_parser/config_valid* u_packet_parser/word_address* u_packet_parser/coefficient_active* u_packet_parser/config_data* u_packet_parser/config_address* u_packet_parser/swap_bits*}]
set pins [get_pins -of_objects $changed -filter "direction == input"]
close $out
foreach corner [sta::corners] {
  set name [$corner name]
  puts "eco report: corner $name"
  report_worst_slack -min -corner $name
  report_worst_slack -max -corner $name
  report_checks -corner $name -path_delay min -to $pins -group_path_count 5 -format end
  report_checks -corner $name -path_delay max -to $pins -group_path_count 5 -format end
}
