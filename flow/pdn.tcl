add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / $dbu}]
set core_lly [expr {[$core yMin] / $dbu}]

# core grid, with its M7 straps as the block's supply pins
set strap_pitch 5.4
set m5_offset 0.3
set m6_offset 0.513
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch [expr {2 * $strap_pitch}] -offset 2.0

# the counter cluster draws the most current: half-pitch straps across its span
set cluster_llx 1e9
set cluster_lly 1e9
set cluster_urx -1e9
set cluster_ury -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_counter_tables* [$inst getName]]} {
    set box [$inst getBBox]
    set cluster_llx [expr {min($cluster_llx, [$box xMin] / $dbu)}]
    set cluster_lly [expr {min($cluster_lly, [$box yMin] / $dbu)}]
    set cluster_urx [expr {max($cluster_urx, [$box xMax] / $dbu)}]
    set cluster_ury [expr {max($cluster_ury, [$box yMax] / $dbu)}]
  }
}
if {$cluster_urx < $cluster_llx} {
  utl::error FLW 920 "no counter table macro is placed"
}
proc half_pitch_offset {start base pitch} {
  set first [expr {ceil(($start - $base) / $pitch) * $pitch + $base + $pitch / 2}]
  return [format %.3f $first]
}
set m5_extra [half_pitch_offset [expr {$cluster_llx - $core_llx}] $m5_offset $strap_pitch]
set m6_extra [half_pitch_offset [expr {$cluster_lly - $core_lly}] $m6_offset $strap_pitch]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_extra \
  -number_of_straps [expr {int(($cluster_urx - $cluster_llx) / $strap_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_extra \
  -number_of_straps [expr {int(($cluster_ury - $cluster_lly) / $strap_pitch)}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 cuts stand closer than the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_.*} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
