source $::env(LAYOUT_DIR)/clock_report.tcl

# clock and slack on the global routes
estimate_parasitics -global_routing
clock_arrivals global_route
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
