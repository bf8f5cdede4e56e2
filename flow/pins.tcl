set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# clock root at the middle of the north edge
place_pin -pin_name core_clk -layer $::env(PIN_LAYER_VERTICAL) \
  -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# west: mesh stop and cache slice
set_io_pin_constraint -region left:* -pin_names [port_names {req_* lkp_* rsp_*}]

# east: memory controller
set_io_pin_constraint -region right:* -pin_names [port_names {mc_cmd* mc_ret_*}]

# north: AHB in the west part, clocks and resets beside core_clk, scan in the east part
set_io_pin_constraint -region [format "top:0-%.3f" [expr {0.35 * $die_width}]] \
  -pin_names [port_names {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {0.40 * $die_width}] [expr {0.60 * $die_width}]] \
  -pin_names [port_names {hclk hresetn scan_clk core_rst_n test_mode scan_en}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {0.65 * $die_width}] $die_width] \
  -pin_names [port_names {scan_in* scan_out*}]

# no pins beside a macro flush with the core's edge, whose obstructions block the pin layers;
# where it also meets a corner, the span runs on to the die's corner
set core [$block getCoreArea]
set reach [expr {round(1.0 * $dbu)}]
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] <= [$core xMin] + $reach ? 0 : [$box xMin] / $dbu}]
  set x1 [expr {[$box xMax] >= [$core xMax] - $reach ? $die_width : [$box xMax] / $dbu}]
  set y0 [expr {[$box yMin] <= [$core yMin] + $reach ? 0 : [$box yMin] / $dbu}]
  set y1 [expr {[$box yMax] >= [$core yMax] - $reach ? $die_height : [$box yMax] / $dbu}]
  if {$x1 == $die_width} {
    lappend excluded -exclude [format "right:%.3f-%.3f" $y0 $y1]
  }
  if {$x0 == 0} {
    lappend excluded -exclude [format "left:%.3f-%.3f" $y0 $y1]
  }
  if {$y1 == $die_height} {
    lappend excluded -exclude [format "top:%.3f-%.3f" $x0 $x1]
  }
  if {$y0 == 0} {
    lappend excluded -exclude [format "bottom:%.3f-%.3f" $x0 $x1]
  }
}

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) {*}$excluded

# fixed, so that the flow's own pin step keeps them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
