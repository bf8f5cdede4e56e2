source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_2_route.sdc

# hold that the new routes took away, mended as on the release's own routed layout, with
# the start cells held in place and size
set block [ord::get_db_block]
set held {}
set touchable {}
set start_file [open $::env(RESULTS_DIR)/eco_start_cells.txt]
foreach name [split [string trim [read $start_file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "start cell $name is missing"
  }
  if {![$inst isDoNotTouch]} {
    lappend touchable $inst
    $inst setDoNotTouch 1
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
close $start_file
source $::env(LAYOUT_DIR)/eco.tcl
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
foreach inst $touchable {
  $inst setDoNotTouch 0
}

filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
