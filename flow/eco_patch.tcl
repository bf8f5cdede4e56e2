source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_DIR)/eco_route.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# start cells and their places, and the pins of every net, to judge the patch by
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set start_pins [pins_of_nets]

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

# a new load of a signal with a large buffer tree (the synchronized reset) takes the nearest
# start buffer of that tree, so that the root's driver keeps its load. Smaller trees are the
# hold chains of the start layout, whose last buffer would add their delay to every new
# path, so their new loads stay on the root. The new cells' own buffers stay out of the tree,
# since a cell could otherwise take its own output.
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![string match eco_* [$inst getName]]} {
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
    set tree [buffer_tree $net]
    set sinks 0
    foreach tree_net $tree {
      foreach load [$tree_net getITerms] {
        if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
          incr sinks
        }
      }
    }
    if {$sinks < $::env(ECO_TREE_SINKS)} {
      continue
    }
    set best $net
    set best_distance 1e18
    foreach candidate $tree {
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
set held [hold_start_cells [dict keys $start_place]]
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
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal {*}$::env(ECO_SETUP_TOOL_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) {*}$::env(ECO_REPAIR_TOOL_ARGS)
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

# no start cell moved, resized or removed but those that the sweep removed
set moved 0
foreach name [dict keys $start_place] {
  if {[$block findInst $name] eq "NULL" && $name ni $removed && ![string match FILLER* $name]} {
    puts "removed: $name"
    incr moved
  }
}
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
  error "$moved start cells moved, resized or removed"
}

puts "patch: [unroute_changed_nets $start_pins] nets to route"
global_route -end_incremental
route_until_clean $::env(REPORTS_DIR)/5_eco_patch_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_2_route.sdc
