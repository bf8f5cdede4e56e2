# The router drops vias onto the edge pins of the SRAMs from the layer above, and the
# landing pads reach the macros' own supply strips beside the pins. An obstruction on
# that layer over the pin column leaves the pins to be entered from the side.
set block [ord::get_db_block]
set depth [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set blocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]
    set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
    set y1 [expr {max($y1, [$pin yMax])}]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[[$shape getTechLayer] getUpperLayer] getUpperLayer]
  }
  set box [$inst getBBox]
  if {$x0 - [$box xMin] < [$box xMax] - $x1} {
    set x1 [expr {$x1 + $depth}]
  } else {
    set x0 [expr {$x0 - $depth}]
  }
  odb::dbObstruction_create $block $layer [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]
  incr blocked
}
utl::info FLW 970 "pin columns of $blocked macros blocked on the layer above their pins"
