source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# start cells and their places, and the pins of every net, to judge the patch by
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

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

set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set start_pins [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# spare cells on their grid, placed while the layout is still legal
if {$::env(ECO_SPARE_CELLS)} {
  source $::env(LAYOUT_DIR)/spare_cells.tcl
}

# the patch: new cells and nets, then each changed register input moved onto its new cone
set new_insts {}
set old_nets {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    instance {
      lassign $fields kind name cell
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "no master $cell"
      }
      lappend new_insts [odb::dbInst_create $block $master $name]
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields kind name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      $iterm connect [$block findNet $net_name]
    }
    move {
      lassign $fields kind name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name in the start layout"
      }
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      if {$old_net ne "NULL"} {
        lappend old_nets $old_net
        $iterm disconnect
      }
      $iterm connect [$block findNet $net_name]
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $edits
puts "patch: [llength $new_insts] cells added, [llength $old_nets] register inputs moved"

# sweep: logic that drove only the moved inputs goes, back to the registers and ports
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
      return 1
    }
  }
  return 0
}

set removed {}
set work {}
foreach net $old_nets {
  lappend work [$net getName]
}
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && ![$driver isDoNotTouch]} {
    set master [$driver getMaster]
    set sequential [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)} [$master getName]]
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set live 1
      }
    }
    if {!$sequential && !$live && ![$master isBlock]} {
      foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
          lappend work [$input_net getName]
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
set removed_file [open $::env(ECO_REMOVED) w]
foreach name [lsort $removed] {
  puts $removed_file $name
}
close $removed_file
puts "patch: [llength $removed] cells removed"

# new cells start at the middle of what they connect to, a few passes so that the inner
# cells of a cone follow the cells at its edges
proc middle_of_neighbours {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set place [middle_of_neighbours $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "new cell [$inst getName] connects to no placed cell"
  }
}

# a new load of a buffered signal takes the nearest buffer of that signal's tree, so that
# the root's driver, a reset synchronizer among them, keeps its load
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree [$output getNet]
          }
        }
      }
    }
  }
  return $tree
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set tapped 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco_* [$net getName]]} {
      continue
    }
    set best $net
    set best_distance 1e18
    foreach candidate [buffer_tree $net] {
      set place [driver_place $candidate]
      if {![llength $place]} {
        continue
      }
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr tapped
    }
  }
}
puts "patch: $tapped inputs of new cells moved onto a nearer buffer of their signal"

# the new cells are legalized and repaired with every start cell held where it is, since
# the resizer otherwise moves neighbours aside to make room for a larger cell
proc hold_start_cells {start_place} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_place [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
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

set held [hold_start_cells $start_place]
detailed_placement

# repair of the new cells and nets, with every start cell kept as it is
set touchable {}
foreach inst [$block getInsts] {
  if {[dict exists $start_place [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend touchable $inst
    $inst setDoNotTouch 1
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_helper
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_REPAIR_TOOL_ARGS)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
detailed_placement
release_start_cells $held
check_placement -verbose
foreach inst $touchable {
  $inst setDoNotTouch 0
}

# the start cells, which the routed repair after this session also leaves as they are
set start_file [open $::env(RESULTS_DIR)/eco_start_cells.txt w]
foreach name [lsort [dict keys $start_place]] {
  if {[$block findInst $name] ne "NULL"} {
    puts $start_file $name
  }
}
close $start_file

# no start cell moved or resized
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name]} {
    if {[dict get $start_place $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      puts "moved or resized: $name [dict get $start_place $name] to [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]"
      incr moved
    }
  }
}
if {$moved} {
  error "$moved start cells moved or resized"
}

# wires of every net whose pins changed are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "patch: $rerouted nets to route"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_patch_drc.rpt -droute_end_iter 64 -verbose 1

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_2_route.sdc
