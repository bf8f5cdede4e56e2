set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set prefix $::env(SPARE_PREFIX)
set register_pattern {^(SDF|DFF|DHL|DLL|ASYNC)}

# the modules take the sites that the fill cells held
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    utl::error FLW 990 "fill cell [$inst getName] is still placed; remove the fill before the spares"
  }
  if {[string match ${prefix}* [$inst getName]]} {
    utl::error FLW 991 "[$inst getName] exists already"
  }
}

# the spares go in ahead of any new cell, on a legal start, so that a fault found
# after them is theirs
if {[catch {check_placement} message]} {
  utl::error FLW 992 "placement is not legal before the spares: $message"
}

# module contents
set module_masters {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![string is integer -strict $count]} {
    utl::error FLW 993 "spare cell entry $entry names no cell and count"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend module_masters $master
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
  utl::error FLW 993 "no tie cell $::env(SPARE_TIE_CELL)"
}
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_port [$mterm getName]
  }
}
set widest 0
foreach master [list $tie_master {*}$module_masters] {
  set widest [expr {max($widest, [$master getWidth])}]
}

# placement of every cell that is there before the spares
array set start {}
foreach inst [$block getInsts] {
  set start([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# grid points at the middle of equal grid cells no wider than the pitch
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($width / ($::env(SPARE_PITCH_X) * $dbu)))}]
set grid_rows [expr {int(ceil($height / ($::env(SPARE_PITCH_Y) * $dbu)))}]
set step_x [expr {$width / double($columns)}]
set step_y [expr {$height / double($grid_rows)}]

proc blocker_at {block x y} {
  set nearest inf
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(max(0, [$box xMin] - $x, $x - [$box xMax]), max(0, [$box yMin] - $y, $y - [$box yMax]))}]
    if {$distance < $nearest} {
      set nearest $distance
      set name [$inst getName]
    }
  }
  if {$nearest == 0} {
    return "on macro $name"
  } elseif {$nearest < inf} {
    return [format "no row, %.2f um from macro %s" [expr {$nearest / [$block getDbUnitsPerMicron]}] $name]
  }
  return "no row"
}

# a point on a macro, its cut rows or a blockage moves to the nearest row that can take the
# widest spare, as long as it stays in its own grid cell
set modules {}
set skipped 0
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $step_y)}]
    set best ""
    set best_distance inf
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] - [$box xMin] < $widest} {
        continue
      }
      set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set row_x [expr {min(max($x, [$box xMin] + $widest), [$box xMax] - $widest)}]
      if {abs($row_x - $x) > $step_x / 2 || abs($row_y - $y) > $step_y / 2} {
        continue
      }
      set inside_blockage 0
      foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {![$blockage isSoft] && $row_x >= [$blocked xMin] && $row_x <= [$blocked xMax] \
            && $row_y >= [$blocked yMin] && $row_y <= [$blocked yMax]} {
          set inside_blockage 1
        }
      }
      set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
      if {!$inside_blockage && $distance < $best_distance} {
        set best [list $row $row_x]
        set best_distance $distance
      }
    }
    set module ${prefix}${column}_${row_index}
    if {$best eq ""} {
      puts [format "spare skipped: %s at (%.2f, %.2f) um, %s" $module [expr {$x / $dbu}] [expr {$y / $dbu}] [blocker_at $block $x $y]]
      incr skipped
      continue
    }
    lassign $best row row_x
    set row_box [$row getBBox]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {abs($row_x - $x) > $widest || abs($row_y - $y) > [$row_box getDY]} {
      puts [format "spare moved: %s from (%.2f, %.2f) to (%.2f, %.2f) um, off %s" $module [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [expr {$row_x / $dbu}] [expr {$row_y / $dbu}] [blocker_at $block $x $y]]
    }
    lappend modules [list $module $row $row_x $row_y]
  }
}

# cells side by side along the chosen row, centred on its place, with every input,
# the flop's clock included, on the tie cell
set spare_nets {}
set spare_insts {}
set members {}
set counts {}
foreach module $modules {
  lassign $module name row row_x row_y
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set total 0
  foreach master [list $tie_master {*}$module_masters] {
    incr total [$master getWidth]
  }
  set next [expr {$row_x - $total / 2}]
  set next [expr {[$row_box xMin] + (($next - [$row_box xMin]) / $site_width) * $site_width}]

  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm $tie_port] connect $low
  set cells [list $tie]
  set index 0
  foreach master $module_masters {
    set kind [string tolower [regsub {_ASAP7_75t_\w+$} [$master getName] ""]]
    set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $low
      }
    }
    lappend cells $inst
    incr index
  }
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $next [$row_box yMin]
    $inst setPlacementStatus PLACED
    incr next [[$inst getMaster] getWidth]
    lappend spare_insts [$inst getName]
    dict lappend members $name [$inst getName]
    dict incr counts [[$inst getMaster] getName]
  }
  lappend spare_nets ${name}_low
}
global_connect

# only the spares may move while they are legalized
foreach inst [$block getInsts] {
  if {[info exists start([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $::env(SPARE_MAX_DISPLACEMENT)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start($name)]} {
    $inst setPlacementStatus [lindex $start($name) 3]
  }
}

# later legalization of the change's own cells leaves the spares where they were checked
foreach name $spare_insts {
  [$block findInst $name] setPlacementStatus FIRM
}

# wired, so the repair and sizing steps leave them alone
set_dont_touch $spare_insts
set_dont_touch $spare_nets

# no cell of the start moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start($name)] && [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $start($name)} {
    lappend moved $name
  }
}
puts "spare check: [llength $moved] cells of the start moved"
if {[llength $moved] > 0} {
  utl::error FLW 994 "cells of the start moved: [lrange $moved 0 9]"
}

# every spare is legal, powered and held
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 995 "placement check failed after the spares: $message"
}
puts "spare check: placement legal"
set unheld 0
set unpowered 0
foreach name $spare_insts {
  set inst [$block findInst $name]
  if {![$inst isDoNotTouch]} {
    incr unheld
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unheld > 0 || $unpowered > 0} {
  utl::error FLW 996 "$unheld spare cells without dont_touch, $unpowered supply pins of spares unconnected"
}

# distances from the module places and from every register
set spread 0.0
set module_centres {}
set flop_centres {}
foreach module $modules {
  lassign $module name row x y
  set xs {}
  set ys {}
  foreach member [dict get $members $name] {
    set inst [$block findInst $member]
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set spread [expr {max($spread, hypot($centre_x - $x, $centre_y - $y) / $dbu)}]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    if {[regexp $register_pattern [[$inst getMaster] getName]]} {
      lappend flop_centres [list $centre_x $centre_y]
    }
  }
  lappend module_centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

proc nearest {x y centres} {
  set best inf
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set best [expr {min($best, hypot($centre_x - $x, $centre_y - $y))}]
  }
  return $best
}

set to_flop 0.0
set to_module 0.0
set farthest ""
set registers 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ${prefix}* [$inst getName]] || [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {![regexp $register_pattern [$master getName]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [nearest $x $y $flop_centres]
  if {$distance > $to_flop} {
    set to_flop $distance
    set farthest [$inst getName]
  }
  set to_module [expr {max($to_module, [nearest $x $y $module_centres])}]
}

set spare_count [llength $spare_insts]
puts [format "spare grid: %d x %d points, pitch %.2f x %.2f um, %d modules, %d points skipped" \
  $columns $grid_rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [llength $modules] $skipped]
puts [format "spare cells: %d in %d modules, %.2f%% of the %d cells of the start" \
  $spare_count [llength $modules] [expr {100.0 * $spare_count / $cells}] $cells]
foreach master [lsort [dict keys $counts]] {
  puts [format "spare cells: %-22s %d" $master [dict get $counts $master]]
}
puts [format "spare placement: every cell within %.2f um of its module's place" $spread]
puts [format "spare distance: %d registers, at most %.2f um to a spare flop (%s), at most %.2f um to a module" \
  $registers [expr {$to_flop / $dbu}] $farthest [expr {$to_module / $dbu}]]
