# release 1.1: the ECO on release 1.0's routed layout, in the flow variant eco
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(LAYOUT_DIR)/spare_cells.mk

export ECO_START_ODB = ../base/6_final.odb
export ECO_START_SDC = ../base/6_final.sdc
export ECO_SPARE_CELLS = 1
