# core = (cells after the scan swap x placement growth + taps + macros) / utilization, 1.8 times as wide as tall;
# with the growth measured on route-02: ((5,756 + 672) x 1.14 + 110 + 3,418) / 0.53 = 20,484 um2, about 192 x 107 um.
# From RTL freeze the core is the fixed outline, rounded down to whole rows and sites
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF[HL]QN?x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} {
    set edge [string index [$master getName] 3]
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_R]
    }
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flops
  }
}

# rows and sites
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

# taps depend on the core's width, so the size is found twice
set utilization [expr {$::env(PLACED_UTILIZATION) / 100.0}]
set placed_cells [expr {($cell_area + $scan_growth) * $::env(PLACEMENT_GROWTH)}]
set taps 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($placed_cells + $taps + $macro_area) / $utilization}]
  set height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
  set width [expr {$core_area / $height}]
  set taps [expr {$height / $row_height * ($width / 25.0 + 2) * $tap_area}]
}
puts [format "floorplan: derived core %.3f x %.3f um (%.1f um2)" $width $height [expr {$width * $height}]]

# the outline fixed at RTL freeze takes the place of the derived core
if {[info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) ne ""} {
  lassign $::env(CORE_OUTLINE) width height
}
set height [expr {floor($height / $row_height + 1e-6) * $row_height}]
set width [expr {floor($width / $site_width + 1e-6) * $site_width}]

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "floorplan: cells %.1f um2, scan swap +%.1f um2 on %d flops, macros %.1f um2, taps %.1f um2" \
  $cell_area $scan_growth $flops $macro_area $taps]
puts [format "floorplan: placed estimate %.1f um2, core %.3f x %.3f um (%.1f um2), die %s" \
  $placed_cells $width $height [expr {$width * $height}] $::env(DIE_AREA)]
