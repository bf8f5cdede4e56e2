source $::env(LAYOUT_DIR)/clock_report.tcl

# parasitics of the detailed routes
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# hold that the routes took away; the repair tool's own options keep it to the failing
# ends and leave the other cells where they are
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
set repair_args [list -hold -hold_margin $::env(ECO_HOLD_MARGIN)]
if {[info exists ::env(ECO_REPAIR_TOOL_ARGS)]} {
  lappend repair_args {*}$::env(ECO_REPAIR_TOOL_ARGS)
}
repair_timing {*}$repair_args
detailed_placement
global_route -end_incremental

# the new buffers and their nets are routed, the rest keeps its wires
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
clock_arrivals eco
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
