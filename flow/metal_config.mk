# release 1.2: the metal-only change on release 1.1's routed layout, in the flow variant metal
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(LAYOUT_DIR)/spare_cells.mk

export METAL_START_ODB = ../eco/6_final.odb
export METAL_START_SDC = ../eco/6_final.sdc

# hold on the new logic's paths at the fast corner, in ps; a miss is mended by spare buffers
export METAL_HOLD_MARGIN = 10
export METAL_HOLD_ROUNDS = 4

# a spare buffer and its short wire take about 6 ps at FF; a round puts in one for each step
# of the miss, up to a chain of six
export METAL_HOLD_STEP = 6
export METAL_HOLD_CHAIN = 6
export METAL_HOLD_BUFFERS = BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R
