source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_DIR)/eco_route.tcl
load_design $::env(METAL_START_ODB) $::env(METAL_START_SDC)
set block [ord::get_db_block]

# every cell of the start, fill included, with its place and master
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# the spares and their tie nets are kept from the tools' own repairs, not from this change;
# a spare that is taken loses its dont_touch, as an ordinary cell
proc connect_pin {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    set net_kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $net_kept
  }
  $iterm connect $net
}

set start_pins [pins_of_nets]
global_route -start_incremental

# spare pins leave their tie for the patch's nets, and the gated loads leave their nets
set edits [open $::env(METAL_EDITS)]
set connected 0
while {[gets $edits line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields kind name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "no instance $name or no net $net_name in the start layout"
      }
      connect_pin $inst $pin $net
      incr connected
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $edits
puts "metal: $connected pins connected"

puts "metal: [unroute_changed_nets $start_pins] nets to route"
global_route -end_incremental
route_until_clean $::env(REPORTS_DIR)/5_metal_patch_drc.rpt
time_routes 5_metal_routed

# hold at the fast corner on the new logic's paths: a new cone can be shorter than the one it
# replaces, and the spare buffer nearest each endpoint short of the margin goes in front of it
set through_file [open $::env(METAL_THROUGH)]
set through [get_pins [split [string trim [read $through_file]]]]
close $through_file
set patch_cells {}
foreach pin $through {
  lappend patch_cells [get_full_name [get_property $pin instance]]
}
set dbu [$block getDbUnitsPerMicron]

proc nearest_free_buffer {x y} {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(SPARE_PREFIX)* [$inst getName]] ||
        [[$inst getMaster] getName] ni $::env(METAL_HOLD_BUFFERS) ||
        [[$inst findITerm Y] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare buffer is left"
  }
  return $best
}

set inserted 0
for {set round 1} {$round <= $::env(METAL_HOLD_ROUNDS)} {incr round} {
  # the delay goes on the pin of the short path, among the new cells' inputs and the endpoint,
  # that leaves the most setup slack, so that a long path into the same endpoint keeps its own
  set ends {}
  foreach path [find_timing_paths -path_delay min -through $through -corner fast -slack_max $::env(METAL_HOLD_MARGIN) \
      -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set best [get_property $path endpoint]
    set best_setup [get_property $best slack_max]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input" && [get_full_name [get_property $pin instance]] in $patch_cells &&
          [get_property $pin slack_max] > $best_setup} {
        set best $pin
        set best_setup [get_property $pin slack_max]
      }
    }
    puts [format "metal: hold round %d, %s at %.1f ps, delayed at %s with %.1f ps of setup slack" $round \
      [get_full_name [get_property $path endpoint]] $slack [get_full_name $best] $best_setup]
    set count [expr {min($::env(METAL_HOLD_CHAIN), max(1, int(ceil(($::env(METAL_HOLD_MARGIN) - $slack) / $::env(METAL_HOLD_STEP)))))}]
    lappend ends [list [sta::sta_to_db_pin $best] $count]
  }
  if {![llength $ends]} {
    break
  }
  set start_pins [pins_of_nets]
  global_route -start_incremental
  foreach end [lsort -unique $ends] {
    lassign $end iterm count
    set load [$iterm getInst]
    lassign [$load getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set buffer [nearest_free_buffer $x $y]
      set net [$iterm getNet]
      set delayed [odb::dbNet_create $block "metal_hold_[incr inserted]"]
      connect_pin $buffer A $net
      connect_pin $buffer Y $delayed
      connect_pin $load [[$iterm getMTerm] getName] $delayed
      puts "metal: [$buffer getName] in front of [$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts "metal: [unroute_changed_nets $start_pins] nets to route"
  global_route -end_incremental
  route_until_clean $::env(REPORTS_DIR)/5_metal_hold_drc.rpt
  time_routes 5_metal_routed
}
set short [find_timing_paths -path_delay min -through $through -corner fast -slack_max $::env(METAL_HOLD_MARGIN)]
if {[llength $short]} {
  error "[llength $short] paths of the new logic are short of the hold margin after $::env(METAL_HOLD_ROUNDS) rounds"
}
puts "metal: $inserted spare buffers for hold"

# a metal-only change: the same cells in the same places
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "cells added or removed: [llength [$block getInsts]] against [dict size $start_cells]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    error "cell $name moved, resized or added"
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# the stock final report takes its constraints from the routed stage's
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
