# release 1.4: release 1.2's function at 800 MHz with write-strobe clock gates, a layout of its
# own from synthesis on release 1.0's floorplan, power grid, trunk and gate scripts
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(LAYOUT_DIR)/spare_cells.mk

# outline at the build's RTL freeze, from lp-01's run 5, where the routed cells, taps and macros
# (10,639 um2) filled 54.8% of it; with the scan chains grouped by clock net, run 6 took 3,400
# fewer hold buffers and fills 53.4%, and the die is 20,651 um2 against the goal of 21,000
export CORE_OUTLINE = 186.894 103.68

# the pins on release 1.2's edges and in its order, from its abstract (scripts/pin_places.py)
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/pin_places.tcl
export PIN_PLACES = $(LAYOUT_DIR)/pin_places.tsv

# each scan stripe takes the flops of one clock net together: chained by place alone, the
# tracker's neighbouring flops sit on different entry-level gates, and their hops took about
# 2,900 hold buffers (lp-01, run 5)
export SCAN_GROUP_BY_CLOCK = 1

# spare modules on release 1.1's grid, put in on the legal placement ahead of the clock tree
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/spare_cells.tcl

# entry-level gates below the tracker and order queue gates: the regional gate drives one
# buffer for each group of up to 12 of them; the regional gate over them is an ICGx8DC, since
# an ICGx2 took 59 ps on the buffers' wires (lp-01, run 1), and an ICGx5 left the latest sink
# 8 ps later (run 6); the entry-level gates are ICGx5, since an ICGx2 took 27.9 ps into the
# root of its tree (run 8)
export CLOCK_REGION_GATE_CELL  = ICGx8DC_ASAP7_75t_SL
export CLOCK_ENTRY_GATE_CELL   = ICGx5_ASAP7_75t_SL
export CLOCK_ENTRY_BUFFER_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_ENTRY_FANOUT      = 12
export CLOCK_ENTRY_DIRECT      = 0

# a padding buffer with its wire took up to 23.4 ps at SS below the entry-level gates (lp-01, run 5),
# and a first pass that counted 16 ps put the latest sink 3.7 ps past the latest unpadded one;
# the later passes measure and add what is still missing
export CLOCK_PADDING_STEP = 24
# the flops of one write-strobe gate spread over the tracker, so a gate padded by its mean sink
# put its latest sink 5.6 ps past the latest unpadded one (run 8): pad each gate's latest sink
# to the latest of all instead
export CLOCK_PADDING_AIM = latest
# an ICGx5 drives its leaf buffers with no root buffer between, and a BUFx2 padding them took
# 79 ps on 34 fF (run 11): the buffer next to the loads is a BUFx12f
export CLOCK_PADDING_DRIVE_CELL = BUFx12f_ASAP7_75t_SL
# after that strong buffer the next BUFx2 seemed to take 1.6 ps, and a pass that counted 5 ps
# added 112 ps (run 12): the later passes count at least 15 ps a buffer
export CLOCK_PADDING_MIN_STEP = 15

# routed hold repair aims 15 ps above zero, as the 1 GHz grade's, for the scan inputs in shift
export ECO_HOLD_MARGIN = 15
