source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_2_route.sdc

# hold that the new routes took away, mended as on the release's own routed layout
source $::env(LAYOUT_DIR)/eco.tcl

filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
