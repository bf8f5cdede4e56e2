set layout $::env(CLOCK_LAYOUT)
set report_file $::env(CLOCK_REPORT)
set corner $::env(CLOCK_CORNER)

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

# the constraints propagate the clocks only once a tree is built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "spef $::env(CLOCK_SPEF)"
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set out [open $report_file w]
puts $out "CORNER $corner"
puts $out "PARASITICS $parasitics"

proc arrival_ps {pin min_max} {
  set arrival [get_property $pin arrival_${min_max}_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return [format %.1f $arrival]
}

# sinks: flop and SRAM clock pins on core_clk
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {[regexp {^(SDF|DFF)} $master] || [string match fakeregfile* $master]} {
    lappend sinks $pin
  }
}
# the register list names one clock pin of each SRAM; the other is a sink too
foreach macro [get_cells -filter "ref_name =~ fakeregfile*"] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    if {[lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}
puts $out "SINKS [llength $sinks]"

# a net that still drives many sinks means the tree builder has not run
set widest 0
set widest_net ""
array set seen {}
foreach pin $sinks {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$fanout > $widest} {
    set widest $fanout
    set widest_net $name
  }
}
puts $out "WIDEST_CLOCK_NET $widest $widest_net"

set late_max -1e9
set late_min 1e9
set early_min 1e9
set late_max_pin ""
set late_min_pin ""
set missing 0
foreach pin $sinks {
  set late [arrival_ps $pin max]
  set early [arrival_ps $pin min]
  if {$late eq "" || $early eq ""} {
    incr missing
    continue
  }
  if {$late > $late_max} {
    set late_max $late
    set late_max_pin [get_full_name $pin]
  }
  if {$late < $late_min} {
    set late_min $late
    set late_min_pin [get_full_name $pin]
  }
  if {$early < $early_min} {
    set early_min $early
  }
}
puts $out "UNTIMED_SINKS $missing"

# slew at the sinks, reported at every corner; sign-off bounds it at TT
set slew_max -1.0
set slew_pin ""
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $slew_max} {
    set slew_max $slew
    set slew_pin [get_full_name $pin]
  }
}
puts $out [format "SLEW_MAX %.1f %s" $slew_max $slew_pin]
puts $out "LATEST $late_max $late_max_pin"
puts $out "EARLIEST_LATE $late_min $late_min_pin"
puts $out "EARLIEST $early_min"

# regional gates: trunk arrival at the gate's clock pin and setup slack of its enable
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $inst]
  set clock_pin [get_pins $name/CLK]
  set enable_slack [get_property [get_pins $name/ENA] slack_max]
  puts $out "GATE $name [arrival_ps $clock_pin max] [arrival_ps $clock_pin min] [format %.1f $enable_slack]"
}
# insertion delay as the tree gives it, without the derates of the timing checks
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal_max -1e9
set nominal_max_pin ""
foreach pin $sinks {
  set late [arrival_ps $pin max]
  if {$late ne "" && $late > $nominal_max} {
    set nominal_max $late
    set nominal_max_pin [get_full_name $pin]
  }
}
puts $out "NOMINAL_LATEST $nominal_max $nominal_max_pin"
puts $out "END"
close $out
