# release 1.3: the 1 GHz grade, a layout of its own from synthesis, on release 1.0's floorplan,
# power grid, trunk and gate scripts with the grade's settings
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(LAYOUT_DIR)/spare_cells.mk

# core_clk at 1.0 ns, the port budgets at their share of the period
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func_1ghz.sdc

# outline at the grade's RTL freeze: the core that its netlist gave in ghz-route-01, where the
# routed cells, taps and macros fill 52.9% of it
export CORE_OUTLINE = 193.104 107.19

# the pins on release 1.2's edges and in its order, from its abstract (scripts/pin_places.py)
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/pin_places.tcl
export PIN_PLACES = $(LAYOUT_DIR)/pin_places.tsv

# spare modules on release 1.1's grid, put in on the legal placement ahead of the clock tree
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/spare_cells.tcl

# routed hold repair aims 15 ps above zero: at 10 ps, sign-off read 9.1 ps in func and 6.0 ps at
# a scan input in shift, which the flow times against core_clk's arrival, not scan_clk's
export ECO_HOLD_MARGIN = 15
