source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

estimate_parasitics -placement
set report $::env(PLACE_REPORT)

# slack at the slow corner
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 200 -format end -digits 1 >> $report

# cells by flavor
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor] && ![string match TAPCELL* $name]} {
    dict incr counts $flavor
    incr cells
  }
}
set out [open $report a]
dict for {flavor count} $counts {
  puts $out [format "flavor %-2s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $out
