# release 1.6: the lower-power build laid out again for a turned slot, the mesh stop to the
# south and the memory controller to the north; release 1.4's netlist, constraints and clock
# settings, with a floorplan, pins, macro places and trunk of its own
include $(dir $(lastword $(MAKEFILE_LIST)))lp_config.mk

# the project's floorplan check judges the turned shape and edges
export FLOORPLAN_SHAPE = tall

# outline: the build's core of 186.894 x 103.68 um (routed cells, taps and macros at 53.3% in
# lp-01's run 13) turned, 1.8 times as tall as wide; the die is 108.0 x 191.16 um, 20,645 um2,
# against the goal of 21,000 um2
export CORE_ASPECT_RATIO = 1.8
export CORE_OUTLINE = 103.68 186.894

# macros: the data buffer in the north-east corner, the counter cluster in the middle with its
# side bands set together with it (channels of 18 um give a cluster 70.6 um wide and bands of
# 16.5 um, 14.5 um of rows after the halo), the tracker payload beside the data buffer
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros_tall.tcl
export PIN_CHANNEL_WIDTH   = 18
# rows between the north edge and the data buffer, for the return data's input register,
# and between the data buffer's columns and table P, where the cluster moves south
export DATA_BUFFER_TOP_GAP = 5.4
export COUNTER_NORTH_GAP   = 6

# the pins of release 1.4 turned with the block, in their order along each edge
# (scripts/turn_pins.py from flow/pin_places.tsv), at even steps along the south and north
# edges; south and north on M5, west on M4 with core_clk at its middle
export PIN_PLACES = $(LAYOUT_DIR)/pin_places_tall.tsv

# each write-strobe gate's flops kept together: the clock nets of the entry-level gates weigh
# four times a plain net in global placement. Drawn together after placement instead, the flops
# left their logic behind and global routing overflowed by 990 (tall-01, runs 2 and 3)
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/gate_net_weights.tcl
export GATE_NET_WEIGHT      = 4

# the trunk runs from core_clk at the middle of the west edge to the centre, and then north
# and south along the middle to the taps, two columns by four rows
export CLOCK_TRUNK_AXIS = y
# the trunk's taps and buffers move out of groups of macros that stand back to back: with the
# build's reach of a channel and a micron, the cluster, the payload and the data buffer formed
# one group over most of the core, and every tap and entry buffer inside it went to its west
# side (tall-01, run 1)
export CLOCK_MACRO_GROUP_REACH = 2

# an entry-level gate over 100 flops (the order queue's state gate, the tracker's state gates)
# needs two leaf levels, and behind an entry buffer it set the latest sink at 375 ps with the
# derate (tall-01, run 4); the regional gate drives it directly
export CLOCK_ENTRY_DIRECT_SINKS = 100

# the copies on the die's south edge are this layout mirrored about the x axis
export HANDOFF_LEF_SYMMETRY = X
