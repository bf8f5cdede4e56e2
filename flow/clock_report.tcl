# early and late arrival of the rising core_clk edge at a pin, at one corner
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene [get_pins $pin]}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 961 "no core_clk arrival at $pin"
  }
  return [list $early $late]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# late arrivals at the gates and below them, at both corners, at most 64 sinks a gate; the
# spread is over the trunk's gates, and the mean arrival at the sinks at the slow corner is
# returned for each gate that drives flops or an SRAM
proc clock_arrivals {label} {
  set block [ord::get_db_block]
  set out [open $::env(REPORTS_DIR)/4_clock_$label.txt w]
  puts $out [format "%-56s %6s %8s %8s %8s %8s %6s" gate corner gate leaf_min leaf_mean leaf_max sinks]
  array set gate_arrivals {slow {} fast {}}
  array set sink_arrival {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [leaf_sinks [[$inst findITerm GCLK] getNet]]
    set step [expr {max(1, [llength $sinks] / 64)}]
    set feeds_gates [string match ICG* [[[[lindex $sinks 0] getInst] getMaster] getName]]
    set on_trunk 0
    foreach pattern $::env(CLOCK_TRUNK_GATES) {
      if {[string match $pattern [$inst getName]]} {
        set on_trunk 1
      }
    }
    foreach scene {slow fast} {
      set gate [lindex [clock_arrival [$inst getName]/CLK $scene] 1]
      if {$on_trunk} {
        lappend gate_arrivals($scene) $gate
      }
      set leaf {}
      for {set k 0} {$k < [llength $sinks]} {incr k $step} {
        set iterm [lindex $sinks $k]
        set arrival [lindex [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $scene] 1]
        lappend leaf [expr {$arrival - $gate}]
      }
      # a regional gate over entry-level gates is padded by none of its own sinks; the padding
      # aims the mean sink of each gate at the latest mean, or its latest sink at the latest one
      if {$scene eq "slow" && !$feeds_gates} {
        if {[info exists ::env(CLOCK_PADDING_AIM)] && $::env(CLOCK_PADDING_AIM) eq "latest"} {
          set sink_arrival([$inst getName]) [expr {$gate + [tcl::mathfunc::max {*}$leaf]}]
        } else {
          set sink_arrival([$inst getName]) [expr {$gate + [mean $leaf]}]
        }
      }
      puts $out [format "%-56s %6s %8.1f %8.1f %8.1f %8.1f %6d" [$inst getName] $scene $gate \
        [tcl::mathfunc::min {*}$leaf] [mean $leaf] [tcl::mathfunc::max {*}$leaf] [llength $sinks]]
    }
  }
  foreach scene {slow fast} {
    set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals($scene)] - [tcl::mathfunc::min {*}$gate_arrivals($scene)]}]
    puts $out [format "gate arrival spread at %s: %.1f" $scene $spread]
    utl::info FLW 960 [format "clock %s: gate arrival spread %.1f ps at %s" $label $spread $scene]
  }
  close $out
  report_clock_latency -clock core_clk -corner slow
  report_clock_latency -clock core_clk -corner fast
  return [array get sink_arrival]
}

# register and macro clock pins below a net, through buffers
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[leaf_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
