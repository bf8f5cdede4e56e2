# release 1.3: the 1 GHz grade, a layout of its own from synthesis, on release 1.0's floorplan,
# power grid, trunk and gate scripts with the grade's settings
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(LAYOUT_DIR)/spare_cells.mk

# core_clk at 1.0 ns, the port budgets at their share of the period
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func_1ghz.sdc

# outline: derived from the grade's netlist until its RTL freeze fixes it
export CORE_OUTLINE =

# spare modules on release 1.1's grid, put in on the legal placement ahead of the clock tree
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/spare_cells.tcl
