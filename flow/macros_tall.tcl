# macros of the derivative for a turned slot: requests enter at the south edge and run north
# through the middle, commands leave and data returns at the north edge, and the data runs back
# south along the east band. No macro is turned by 90 degrees: R0, MX, MY and R180 keep the
# SRAMs' pin edges facing east or west, so mirrored pairs share channels that run north-south
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / $dbu}]
set core_lly [expr {[$core yMin] / $dbu}]
set core_urx [expr {[$core xMax] / $dbu}]
set core_ury [expr {[$core yMax] / $dbu}]
set core_cx [expr {($core_llx + $core_urx) / 2}]
set core_cy [expr {($core_lly + $core_ury) / 2}]
set channel $::env(PIN_CHANNEL_WIDTH)

# macros by role, ordered by their index in the name
proc find_macros_by_role {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index]} {
      lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 910 "expected $count macros matching $pattern, found [llength $found]"
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# near the site and row grid of the core, the row above y or, for a macro set from the core's
# top, the row below; place_macro then puts the pins on tracks
proc place_on_grid {inst x y orientation {row_round ceil}} {
  if {$orientation ni {R0 MX MY R180}} {
    utl::error FLW 912 "[$inst getName]: orientation $orientation would turn the SRAM's gates"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set x [expr {[$core xMin] + int(floor(($x * $dbu - [$core xMin]) / $site_width + 1e-6)) * $site_width}]
  set rows [expr {($y * $dbu - [$core yMin]) / $row_height}]
  set rows [expr {$row_round eq "floor" ? int(floor($rows + 1e-6)) : int(ceil($rows - 1e-6))}]
  set y [expr {[$core yMin] + $rows * $row_height}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

# a step between macro origins rounded up to whole sites, so that place_on_grid keeps every
# channel and gap at least as wide as asked: the macros are 8.36 um wide, not a whole number
# of 0.054 um sites, and a floored step left 17.99 um channels
proc site_step {length} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set site_width [expr {double([[$row getSite] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {ceil($length / $site_width - 1e-6) * $site_width}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

# data buffer: two columns of two in the north-east, flush with the east edge, which has no
# pins, and DATA_BUFFER_TOP_GAP under the north edge, so that no north pin stands beside a
# macro; the columns face each other across a channel that opens south onto the east band,
# down which the read data runs to the south edge
set buffers [find_macros_by_role {u_data_buffer[./]\D*(\d+)\D*[./]u_macro$} 4]
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
set east_column [expr {$core_urx - $buffer_width}]
set west_column [expr {$east_column - [site_step [expr {$channel + $buffer_width}]]}]
set buffer_top [expr {$core_ury - $::env(DATA_BUFFER_TOP_GAP)}]
foreach inst $buffers x [list $west_column $west_column $east_column $east_column] \
  orientation {MY MY R0 R0} row {1 0 1 0} {
  place_on_grid $inst $x [expr {$buffer_top - ($row + 1) * $buffer_height}] $orientation floor
}
set buffer_bottom [expr {$buffer_top - 2 * $buffer_height}]

# counter tables: table P north, table C south, each pair mirrored about its pin channel; the
# cluster is as wide as four macros, two channels and the pairs' gap, so that the side bands
# keep rows for taps, and it stands in the middle unless the data buffer's columns reach down
# to it, when it moves south to leave COUNTER_NORTH_GAP of rows under them
set table_p [find_macros_by_role {u_counter_tables[./]u_table_p_bank(\d+)[./]u_macro$} 4]
set table_c [find_macros_by_role {u_counter_tables[./]u_table_c_bank(\d+)[./]u_macro$} 4]
lassign [macro_size [lindex $table_p 0]] counter_width counter_height
set pair_gap $::env(COUNTER_PAIR_GAP)
set channel_step [site_step [expr {$counter_width + $channel}]]
set gap_step [site_step [expr {$counter_width + $pair_gap}]]
set cluster_width [expr {2 * $channel_step + $gap_step + $counter_width}]
set cluster_llx [expr {$core_cx - $cluster_width / 2}]
set cluster_urx [expr {$cluster_llx + $cluster_width}]
set strip $::env(COUNTER_STRIP_HEIGHT)
set cluster_height [expr {2 * $counter_height + $strip}]
set cluster_cy $core_cy
if {$cluster_urx > $west_column} {
  set cluster_cy [expr {min($core_cy, $buffer_bottom - $::env(COUNTER_NORTH_GAP) - $cluster_height / 2)}]
}
set p_y [expr {$cluster_cy + $strip / 2}]
set c_y [expr {$cluster_cy - $strip / 2 - $counter_height}]
for {set bank 0} {$bank < 4} {incr bank} {
  set pair [expr {$bank / 2}]
  set east [expr {$bank % 2}]
  set x [expr {$cluster_llx + $pair * ($channel_step + $gap_step) + $east * $channel_step}]
  place_on_grid [lindex $table_p $bank] $x $p_y [expr {$east ? "R0" : "MY"}]
  place_on_grid [lindex $table_c $bank] $x $c_y [expr {$east ? "MX" : "R180"}]
}
set cluster_top [expr {$p_y + $counter_height}]

# tracker payload: between the cluster and the north edge, back to back with the data buffer's
# west column and level with its lower macro, its pins west into the tracker's rows
set payload [find_macros_by_role {u_tracker[./]u_payload[./]u_macro()$} 1]
lassign [macro_size $payload] payload_width payload_height
set payload_x [expr {$west_column - $pair_gap - $payload_width}]
set payload_y [expr {max($buffer_bottom, $cluster_top + $::env(COUNTER_NORTH_GAP))}]
place_on_grid $payload $payload_x $payload_y R0

foreach inst [concat $table_p $table_c $buffers $payload] {
  set box [$inst getBBox]
  utl::info FLW 911 [format "%-45s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}
