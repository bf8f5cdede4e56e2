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

# the paths that a shorter core_clk period takes first, worst of each; clocks are ideal here,
# so a clock gate's enable is timed against the flops' edge, not the gate's earlier one
set counts [get_cells {u_regs.count*}]
set head [get_cells {u_order_queue.head_p_value* u_order_queue.head_c_value* u_order_queue.head_p_index*
  u_order_queue.head_c_index* u_order_queue.head_clean*}]
set watch [list \
  counts_core [list -from [get_clocks core_clk] -to $counts] \
  counts_hclk [list -from [get_clocks hclk] -to $counts] \
  head_copy [list -to $head] \
  buffer_write_gates [list -to [get_pins {u_data_buffer.*u_write_gate.u_icg/ENA}]] \
  buffer_read_rows [list -to [get_pins {u_data_buffer.*u_macro/raddr_in*}]] \
  buffer_write_rows [list -to [get_pins {u_data_buffer.*u_macro/waddr_in*}]] \
  loop_tables [list -from $head -to [get_cells {u_counter_tables.*u_macro}]]]
set out [open $report a]
foreach {group filter} $watch {
  set path [lindex [find_timing_paths -corner slow -path_delay max -group_path_count 1 {*}$filter] 0]
  if {$path eq ""} {
    error "no path for $group"
  }
  puts $out [format "watch %-20s %8.1f  %s -> %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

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
