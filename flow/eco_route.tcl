proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc pins_of_nets {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# wires of every net whose pins changed since the snapshot are routed again
proc unroute_changed_nets {snapshot} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

proc route_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# a call of the router may stop while markers are left in a crowded corner; a further call
# goes on from its wires
proc route_until_clean {report} {
  file delete $report
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  for {set call 2} {$call <= 4 && [route_markers $report]} {incr call} {
    puts "eco: [route_markers $report] router markers left, route call $call"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
  if {[route_markers $report]} {
    error "[route_markers $report] router markers are left after four calls"
  }
}

proc hold_start_cells {names} {
  set held {}
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  return $held
}

proc release_start_cells {held} {
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# parasitics of the detailed routes, read back so that the timer uses them
proc time_routes {name} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
  puts "eco: $name"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
