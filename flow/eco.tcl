source $::env(LAYOUT_DIR)/clock_report.tcl

# parasitics of the detailed routes
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# hold that the routes took away, mended by buffers on the failing ends alone
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
detailed_placement
global_route -end_incremental

# the new buffers and their nets are routed, the rest keeps its wires
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
clock_arrivals eco
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
