set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# middle of the box around the loads of a cell's output, from the global placement; it keeps
# the farthest load nearest, where the mean let a few far flops set a region's leaf latency
proc load_center {inst output} {
  set net [[$inst findITerm $output] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 940 "[$inst getName] drives nothing"
  }
  return [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
}

proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# regional gates at the centres of their regions, the free-running ones at their
# flops, and each SRAM gate beside its clock pin
set gates {}
set feeding {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set feeds_gates 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set feeds_gates 1
    }
  }
  if {$feeds_gates} {
    lappend feeding $inst
  } else {
    move_to $inst {*}[load_center $inst GCLK]
    lappend gates $inst
  }
}

# a regional gate over entry-level gates goes to the middle of them, once they are placed
foreach inst $feeding {
  move_to $inst {*}[load_center $inst GCLK]
  lappend gates $inst
}

# clock muxes 4 um inside their ports, on the north edge of the block as drawn and on the
# west edge of the derivative for a turned slot
set die [$block getDieArea]
foreach port {core_clk hclk} {
  set net [[$block findBTerm $port] getNet]
  set pin_box [[$block findBTerm $port] getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $gates $inst] < 0} {
      if {[$pin_box xMin] <= [$die xMin]} {
        move_to $inst [expr {round([$pin_box xMax] + 4 * $dbu)}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      } else {
        move_to $inst [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {round([$pin_box yMin] - 4 * $dbu)}]
      }
      lappend gates $inst
    }
  }
}

# detailed placement legalizes them with the rest
foreach inst $gates {
  lassign [center $inst] x y
  utl::info FLW 941 [format "%-40s %8.2f %8.2f" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
