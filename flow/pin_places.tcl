# each signal pin on the edge and in the order of the block that the grade keeps: its place
# along the edge is scaled to this die and moved to the nearest free track of its layer that
# does not lie beside a macro flush with that edge
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc tracks_of {block tech layer_name direction} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$layer eq "NULL" || $grid eq "NULL"} {
    utl::error FLW 930 "no tracks on $layer_name"
  }
  if {$direction eq "x"} {
    return [lsort -integer -unique [$grid getGridX]]
  }
  return [lsort -integer -unique [$grid getGridY]]
}

# spans along each edge beside macros that stand flush with it, where no pin may go
set core [$block getCoreArea]
set reach [expr {1 * $dbu}]
array set blocked {west {} east {} south {} north {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # a macro in a corner blocks its edges up to the die's corner
  set box [$inst getBBox]
  set west [expr {[$box xMin] - [$core xMin] < $reach}]
  set east [expr {[$core xMax] - [$box xMax] < $reach}]
  set south [expr {[$box yMin] - [$core yMin] < $reach}]
  set north [expr {[$core yMax] - [$box yMax] < $reach}]
  set low_x [expr {$west ? [$die xMin] : [$box xMin]}]
  set high_x [expr {$east ? [$die xMax] : [$box xMax]}]
  set low_y [expr {$south ? [$die yMin] : [$box yMin]}]
  set high_y [expr {$north ? [$die yMax] : [$box yMax]}]
  foreach side {west east} touches [list $west $east] {
    if {$touches} {
      lappend blocked($side) [list $low_y $high_y]
    }
  }
  foreach side {south north} touches [list $south $north] {
    if {$touches} {
      lappend blocked($side) [list $low_x $high_x]
    }
  }
}

proc beside_macro {spans along} {
  foreach span $spans {
    if {$along >= [lindex $span 0] && $along <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

set places [open $::env(PIN_PLACES)]
set count 0
array set last {}
while {[gets $places line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] name side layer_name place edge
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 931 "pin $name of $::env(PIN_PLACES) is not a port of the design"
  }

  # along the edge, in dbu, on this die
  if {$side in {west east}} {
    set low [$die yMin]
    set length [expr {[$die yMax] - [$die yMin]}]
    set tracks [tracks_of $block $tech $layer_name y]
  } else {
    set low [$die xMin]
    set length [expr {[$die xMax] - [$die xMin]}]
    set tracks [tracks_of $block $tech $layer_name x]
  }
  set wanted [expr {$low + $place / $edge * $length}]

  # nearest track past the previous pin of this edge, so that the order stays
  set best ""
  foreach track $tracks {
    if {([info exists last($side)] && $track <= $last($side)) || [beside_macro $blocked($side) $track]} {
      continue
    }
    if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
      set best $track
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "no free track for pin $name on the $side edge"
  }
  set last($side) $best

  set along [expr {double($best) / $dbu}]
  switch $side {
    west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
    east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
    south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
    north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
  incr count
}
close $places

# every signal pin must have been placed from the table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 933 "pin [$bterm getName] is not in $::env(PIN_PLACES)"
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
utl::info FLW 934 "$count pins placed in the order of $::env(PIN_PLACES)"
