# release 1.4: release 1.2's function at 800 MHz with write-strobe clock gates, a layout of its
# own from synthesis on release 1.0's floorplan, power grid, trunk and gate scripts
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(LAYOUT_DIR)/spare_cells.mk

# outline at the build's RTL freeze: the routed cells, taps and macros of lp-01's run 2 (10,639 um2)
# fill 54.9% of it, 1.9 points over the 53% target; at 53% the die would be 21,370 um2, over the
# 21,000 um2 goal, because hold and clock buffers took back most of the area that the gates freed
export CORE_OUTLINE = 186.894 103.68

# the pins on release 1.2's edges and in its order, from its abstract (scripts/pin_places.py)
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/pin_places.tcl
export PIN_PLACES = $(LAYOUT_DIR)/pin_places.tsv

# spare modules on release 1.1's grid, put in on the legal placement ahead of the clock tree
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/spare_cells.tcl

# entry-level gates below the tracker and order queue gates: the regional gate drives one
# buffer for each group of up to 12 of them; the regional gate over them is an ICGx5, since
# an ICGx2 took 59 ps on the buffers' wires (lp-01, run 1)
export CLOCK_REGION_GATE_CELL  = ICGx5_ASAP7_75t_SL
export CLOCK_ENTRY_GATE_CELL   = ICGx2_ASAP7_75t_SL
export CLOCK_ENTRY_BUFFER_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_ENTRY_FANOUT      = 12
export CLOCK_ENTRY_DIRECT      = 0

# routed hold repair aims 15 ps above zero, as the 1 GHz grade's, for the scan inputs in shift
export ECO_HOLD_MARGIN = 15
