source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_DIR)/eco_route.tcl
source $::env(LAYOUT_DIR)/clock_report.tcl
load_design 5_2_route.odb 5_2_route.sdc
set block [ord::get_db_block]

# the start cells keep their places and sizes through the routed repair
set start_file [open $::env(RESULTS_DIR)/eco_start_cells.txt]
set start_cells [split [string trim [read $start_file]] \n]
close $start_file
set touchable {}
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "start cell $name is missing"
  }
  if {![$inst isDoNotTouch]} {
    lappend touchable $inst
    $inst setDoNotTouch 1
  }
}

# setup and hold of the new cells and nets, timed on the extracted routes; the placement
# estimate of the patch session misses the detours of the crowded corner of the registers
time_routes 5_eco_routed
clock_arrivals eco_routed
set start_pins [pins_of_nets]
set_dont_use $::env(DONT_USE_CELLS)
set held [hold_start_cells $start_cells]
global_route -start_incremental

# slew and load of the nets that new cells drive, judged on the extracted routes: the patch
# session's placement estimate left fanouts of about 30 over the slew limit once routed. The
# nets that start cells drive are held, so that the repair buffers new nets only. The margin
# leaves room for the loads that a later metal-only change taps from these nets.
set start_set [dict create]
foreach name $start_cells {
  dict set start_set $name 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set new_driver 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $start_set [[$iterm getInst] getName]]} {
      set new_driver 1
    }
  }
  if {!$new_driver} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
foreach net $held_nets {
  $net setDoNotTouch 0
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal {*}$::env(ECO_SETUP_TOOL_ARGS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) {*}$::env(ECO_REPAIR_TOOL_ARGS)
detailed_placement
release_start_cells $held
check_placement
puts "eco: [unroute_changed_nets $start_pins] nets to route after the routed repair"
global_route -end_incremental
route_until_clean $::env(REPORTS_DIR)/5_eco_fill_drc.rpt
time_routes 5_eco_repaired

foreach inst $touchable {
  $inst setDoNotTouch 0
}

filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# the stock flow takes the final constraints from the routed stage's
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
