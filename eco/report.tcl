# ECO 1 timing report, one corner a session
#
# Run once for each corner (ECO_REPORT_CORNER = slow, typical or fast) on
# the ECO's final database and the flow's extraction of it. With one corner
# loaded, every slew and slack below is that corner's. The sign-off run is
# the record; this report gives the leaf split and the changed registers.

set corner $::env(ECO_REPORT_CORNER)
set results $::env(RESULTS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

set out [open $::env(REPORTS_DIR)/eco_timing_$corner.txt w]
proc say {text} {
  puts $text
  puts $::out $text
}
say "eco report: corner $corner, 6_final.odb with 6_final.spef"

proc worst_slew {pins} {
  set worst 0
  set where ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# the split leaf, its copy and the decode leaf that takes the new flops:
# the nets that the clock buffers of the parser's output and decode gates drive
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name]} { continue }
  # odb escapes the hierarchy divider in flat names (u_packet_parser\/output_clk)
  if {![string match *u_packet_parser*output_clk* $name] && ![string match *u_packet_parser*decode_clk* $name]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend leaves [string map {\\ {}} [[$iterm getNet] getName]]
    }
  }
}
if {[llength $leaves] == 0} {
  error "eco report: no clock buffer of the parser's output or decode gate found"
}
foreach name [lsort $leaves] {
  set sinks [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  lassign [worst_slew $sinks] worst where
  say [format "leaf %-52s %3d sinks, worst slew %.1f ps at %s" $name [llength $sinks] $worst $where]
}

# the input of every clock buffer above those leaves, the copy's included
set inputs {}
foreach name [lsort $leaves] {
  foreach driver [get_pins -of_objects [get_nets $name] -filter "direction == output"] {
    lappend inputs {*}[get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
}
foreach pin $inputs {
  say [format "clock buffer input %-52s slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}

# the worst clock slew at a flip-flop's clock pin, and at a macro's
set flops {}
set macros {}
foreach pin [all_registers -clock_pins] {
  if {[string match *_ASAP7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flops $pin
  } else {
    lappend macros $pin
  }
}
lassign [worst_slew $flops] worst where
say [format "worst clock slew at %d flip-flops %.1f ps at %s" [llength $flops] $worst $where]
lassign [worst_slew $macros] worst where
say [format "worst clock slew at %d macro clock pins %.1f ps at %s" [llength $macros] $worst $where]

# the design's worst slack, and the registers that the change touched
say "worst setup slack [format %.2f [sta::worst_slack -max]] ps"
say "worst hold slack [format %.2f [sta::worst_slack -min]] ps"
set changed [get_cells -quiet {u_packet_parser/destination* u_packet_parser/coefficient_port* u_packet_parser/config_valid* u_packet_parser/word_address* u_packet_parser/coefficient_active* u_packet_parser/config_data* u_packet_parser/config_address* u_packet_parser/swap_bits*}]
if {[llength $changed] == 0} {
  error "eco report: no register of the change found"
}
set pins {}
foreach pin [get_pins -of_objects $changed -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "CLK"} { lappend pins $pin }
}
foreach delay {min max} {
  set worst ""
  set where ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$delay eq "min" ? "slack_min" : "slack_max"}]]
    if {$slack eq "INF" || $slack eq ""} { continue }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    error "eco report: no timed pin among the changed registers ($delay)"
  }
  say [format "changed registers, worst %s slack %.2f ps at %s" [expr {$delay eq "min" ? "hold" : "setup"}] $worst $where]
}
close $out
report_checks -path_delay min -to $pins -group_path_count 5 -format end
report_checks -path_delay max -to $pins -group_path_count 5 -format end
