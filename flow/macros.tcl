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

# near the site and row grid of the core; place_macro then puts the pins on tracks
proc place_on_grid {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set x [expr {[$core xMin] + int(floor(($x * $dbu - [$core xMin]) / $site_width)) * $site_width}]
  set y [expr {[$core yMin] + int(ceil(($y * $dbu - [$core yMin]) / $row_height)) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

# counter tables: table P north, table C south, each pair mirrored about its pin channel
set table_p [find_macros_by_role {u_counter_tables[./]u_table_p_bank(\d+)[./]u_macro$} 4]
set table_c [find_macros_by_role {u_counter_tables[./]u_table_c_bank(\d+)[./]u_macro$} 4]
lassign [macro_size [lindex $table_p 0]] counter_width counter_height
# the two pairs stand back to back with a gap, since site rounding left 10 nm between them, which no spacing rule allows
set pair_gap $::env(COUNTER_PAIR_GAP)
set cluster_width [expr {4 * $counter_width + 2 * $channel + $pair_gap}]
set cluster_llx [expr {$core_cx - $cluster_width / 2}]
set cluster_urx [expr {$cluster_llx + $cluster_width}]
set strip $::env(COUNTER_STRIP_HEIGHT)
set p_y [expr {$core_cy + $strip / 2}]
set c_y [expr {$core_cy - $strip / 2 - $counter_height}]
for {set bank 0} {$bank < 4} {incr bank} {
  set pair [expr {$bank / 2}]
  set east [expr {$bank % 2}]
  set x [expr {$cluster_llx + $pair * (2 * $counter_width + $channel + $pair_gap) + $east * ($counter_width + $channel)}]
  place_on_grid [lindex $table_p $bank] $x $p_y [expr {$east ? "R0" : "MY"}]
  place_on_grid [lindex $table_c $bank] $x $c_y [expr {$east ? "MX" : "R180"}]
}

# data buffer: two columns of two in the south-east corner, pins west
set buffers [find_macros_by_role {u_data_buffer[./]\D*(\d+)\D*[./]u_macro$} 4]
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
set east_column [expr {$core_urx - $buffer_width}]
set west_column [expr {$east_column - $channel - $buffer_width}]
foreach inst $buffers x [list $west_column $west_column $east_column $east_column] \
  row {0 1 0 1} {
  place_on_grid $inst $x [expr {$core_lly + $row * $buffer_height}] R0
}
set buffer_top [expr {$core_lly + 2 * $buffer_height}]

# tracker payload: halfway from the cluster to the east edge, above the buffer, pins west
set payload [find_macros_by_role {u_tracker[./]u_payload[./]u_macro()$} 1]
lassign [macro_size $payload] payload_width payload_height
set payload_x [expr {($cluster_urx + $core_urx - $payload_width) / 2}]
set payload_y [expr {max($core_cy - $payload_height / 2, $buffer_top + 2 * $::env(MACRO_ROWS_HALO_Y) + 4)}]
place_on_grid $payload $payload_x $payload_y R0

foreach inst [concat $table_p $table_c $buffers $payload] {
  set box [$inst getBBox]
  utl::info FLW 911 [format "%-45s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}
