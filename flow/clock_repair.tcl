set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

source $::env(LAYOUT_DIR)/clock_report.tcl

# pad the sinks of every gate to the arrival of the latest, counting the gate's own
# arrival on the trunk; the SRAM gates and the small free-running regions get a chain
# of buffers right after the gate
proc gate_output_net {gate} {
  return [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
}

set padding_master $::env(CLOCK_PADDING_CELL)
array set arrival [clock_arrivals built]
array set first_arrival [array get arrival]
array set added {}
set target 0.0
foreach {gate sink_arrival} [array get arrival] {
  set target [expr {max($target, $sink_arrival)}]
  set added($gate) 0
}

# each pass adds what the delay per buffer seen so far asks for, rounded down; a strong first
# buffer makes that figure small, so it is taken as at least the least step set
set min_step [expr {[info exists ::env(CLOCK_PADDING_MIN_STEP)] ? $::env(CLOCK_PADDING_MIN_STEP) : 5.0}]
set padding 0
for {set pass 0} {$pass < 4} {incr pass} {
  set count_this_pass 0
  foreach {gate sink_arrival} [array get arrival] {
    set step $::env(CLOCK_PADDING_STEP)
    if {$added($gate) > 0} {
      set step [expr {max($min_step, ($sink_arrival - $first_arrival($gate)) / $added($gate))}]
    }
    set count [expr {int(floor(($target - $sink_arrival) / $step))}]
    if {$count <= 0} {
      continue
    }
    set box [[[ord::get_db_block] findInst $gate] getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    for {set k 0} {$k < $count} {incr k} {
      set net [gate_output_net $gate]
      # the first buffer takes over the gate's loads: where a gate drives its leaf buffers
      # itself, with no root buffer of the tree between, it is a stronger cell if one is set
      set master $padding_master
      if {$added($gate) == 0 && [info exists ::env(CLOCK_PADDING_DRIVE_CELL)] && [llength [$net getITerms]] > 2} {
        set master $::env(CLOCK_PADDING_DRIVE_CELL)
      }
      set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $master \
        -buffer_name clock_padding -net_name clock_padding_out -location $location]
      set_dont_touch $buffer
      incr padding
      incr count_this_pass
      incr added($gate)
    }
  }
  if {$count_this_pass == 0} {
    break
  }
  estimate_parasitics -placement
  array set arrival [clock_arrivals padded_$pass]
}
utl::info FLW 962 [format "clock sinks: target arrival %.1f ps at slow, %d padding buffers" $target $padding]

# no rule of wider spacing on the nets into the SRAM clock pins, whose neighbours on the
# pin edge are the macros' supply strips
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# the tree stays as built through the repairs
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# setup and hold at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement
clock_arrivals repaired
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
