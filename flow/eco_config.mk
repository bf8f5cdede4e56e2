# release 1.1: the ECO on release 1.0's routed layout, in the flow variant eco
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(LAYOUT_DIR)/spare_cells.mk

export ECO_START_ODB = ../base/6_final.odb
export ECO_START_SDC = ../base/6_final.sdc
export ECO_SPARE_CELLS = 1

# a new load joins a buffer tree of the start layout only where the tree has this many sinks
export ECO_TREE_SINKS = 32

# the routed repair aims at setup with this margin, in ps, above the sign-off's own
export ECO_SETUP_MARGIN = 20

# slew and load margin, in percent of the limits, of the routed repair of the nets that new cells
# drive: a metal-only change taps these nets through spare buffers and cannot resize their
# drivers. At 5% the metal-only change's tap of one spare buffer took an ECO net from within the
# limit to 0.327 ns against 0.32 (signoff-15); 20% leaves room for several such taps
export ECO_SLEW_MARGIN = 20

# hold buffers go only where they leave this much setup slack, in ps: the placement estimate
# of the patch reads about 100 ps better than the routes in the crowded corner of the
# registers, and the paths from the hclk flops need both hold in shift and their bound in func
export ECO_HOLD_SETUP_MARGIN = 150
