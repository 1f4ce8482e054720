# Partition port budgets from flat timing

set start [clock seconds]
proc progress {text} {
  puts "port budgets: [expr {[clock seconds] - $::start}] s, $text"
  flush stdout
}
proc require {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "missing file: $path"
  }
  return $path
}
foreach name {BUDGET_LIBERTY BUDGET_TOP_NETLIST BUDGET_BLOCK_NETLIST BUDGET_TOP_SPEF BUDGET_BLOCK_SPEF BUDGET_SDC BUDGET_ROOT BUDGET_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
# read one corner's libraries, without the partition's own view
suppress_msg 1212
foreach library $::env(BUDGET_LIBERTY) {
  if {![string match fce_rx* [file tail $library]]} {
    read_liberty [require $library]
  }
}

# read both netlists and link the top
read_verilog [require $::env(BUDGET_BLOCK_NETLIST)]
read_verilog [require $::env(BUDGET_TOP_NETLIST)]
link_design fce_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == fce_rx" *] {get_full_name $cell}]]
if {![llength $partitions]} {
  error "fce_top has no instance of fce_rx"
}
foreach partition $partitions {
  if {![llength [get_cells -quiet $partition/*]]} {
    error "$partition is empty, so fce_rx was linked as a black box"
  }
}
progress "linked fce_top with [llength $partitions] partitions"

# read the parasitics
read_spef [require $::env(BUDGET_TOP_SPEF)]
foreach partition $partitions {
  read_spef -path $partition [require $::env(BUDGET_BLOCK_SPEF)]
}
progress "read the parasitics"

# read the top's functional constraints as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
cd $::env(BUDGET_ROOT)
read_sdc [require $::env(BUDGET_SDC)]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(BUDGET_TOP_SPEF)
set_cmd_units -time ps
progress "read $::env(BUDGET_SDC)"

proc value {pin property} {
  set text [get_property $pin $property]
  if {$text eq "" || ![string is double $text]} {
    return ""
  }
  return $text
}

# Take as each partition's reference the register nearest its mean clock
# arrival, as at_mean_arrival does in the partition's own constraints. Its
# early clock arrival starts an input's hold check there, and its late one
# an output's.
set latencies [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    foreach partition $partitions {
      if {[string first "$partition/" $name] == 0} {
        dict lappend latencies [list $partition $clock] [list [lindex [dict values $corners] 0] $pin]
      }
    }
  }
}
set early [dict create]
set late [dict create]
dict for {key items} $latencies {
  set sum 0.0
  foreach item $items {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set mean [expr {$sum / [llength $items]}]
  set distances [lmap item $items {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]
  set nearest [lindex [lsort -real -index 0 $distances] 0 1]
  dict set early $key [value $nearest arrival_min_rise]
  dict set late $key [value $nearest arrival_max_rise]
  progress [format "%s: reference %s, clock at %.1f ps early and %.1f ps late" \
    $key [get_full_name $nearest] [dict get $early $key] [dict get $late $key]]
}

# the clock that times a pin's paths, from the pin's name
proc port_clock {port} {
  if {[regexp {^(sample_rst_n|sample_restart_n|playout_strobe|rx_|scan_in\[1\]|scan_out\[1\])} $port]} {
    return sample_clk
  }
  return core_clk
}

# Measure each pin against its reference: an input's earliest arrival, and
# an output's latest required time for hold. Each port keeps its worst bit
# over the partitions.
set rows [dict create]
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[regexp {^(core_clk|sample_clk|scan_en|test_mode)$} $port]} {
      continue
    }
    set group [regsub {\[\d+\]$} $port ""]
    if {[regexp {^scan_(in|out)} $port]} {
      set group $port
    }
    set key [list $partition [port_clock $port]]
    set direction [get_property $pin direction]

    # Time the boundary at the leaf pins inside it: an input's first loads
    # and an output's driver, which stand a few um of wire from the pin.
    set leaves {}
    set inside {}
    foreach net [get_nets -quiet "$partition/[string map {[ ? ] ?} $port]"] {
      if {[get_full_name $net] eq "$partition/$port"} {
        lappend inside $net
      }
    }
    foreach net [concat [get_nets -quiet -of_objects $pin] $inside] {
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {![get_property $leaf is_hierarchical] && [string first "$partition/" [get_full_name $leaf]] == 0
            && [get_property $leaf direction] eq ($direction eq "input" ? "input" : "output")} {
          lappend leaves $leaf
        }
      }
    }
    set first ""
    set slack ""
    foreach leaf $leaves {
      foreach property {arrival_min_rise arrival_min_fall} {
        set arrival [value $leaf $property]
        if {$arrival ne "" && ($first eq "" || $arrival < $first)} {
          set first $arrival
        }
      }
      set leaf_slack [value $leaf slack_min]
      if {$leaf_slack ne "" && ($slack eq "" || $leaf_slack < $slack)} {
        set slack $leaf_slack
      }
    }
    if {$first eq "" || $slack eq "" || abs($slack) > 1e6} {
      continue
    }
    if {$direction eq "input"} {
      set figure [expr {$first - [dict get $early $key]}]
      set worse [expr {![dict exists $rows $group] || $figure < [lindex [dict get $rows $group] 1]}]
    } else {
      set figure [expr {$first - $slack - [dict get $late $key]}]
      set worse [expr {![dict exists $rows $group] || $figure > [lindex [dict get $rows $group] 1]}]
    }
    if {$worse} {
      dict set rows $group [list $direction $figure [get_full_name $pin] $slack]
    }
  }
}

# write the table
file mkdir [file dirname $::env(BUDGET_OUT)]
set file [open $::env(BUDGET_OUT) w]
puts $file [join {port direction figure_ps pin flat_hold_slack_ps} \t]
foreach group [lsort [dict keys $rows]] {
  lassign [dict get $rows $group] direction figure pin slack
  puts $file [join [list $group $direction [format %.1f $figure] $pin [format %.1f $slack]] \t]
}
close $file
progress "wrote $::env(BUDGET_OUT), [dict size $rows] ports"
