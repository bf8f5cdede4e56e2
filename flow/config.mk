export LAYOUT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(LAYOUT_DIR)/..)

# design
export DESIGN_NAME = pacarana_mp
export PLATFORM    = asap7
export SDC_FILE    = $(PROJECT_DIR)/constraints/func.sdc
export NUM_CORES  ?= 8

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export MACRO_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan: die and core from the netlist's area
export PRE_FLOORPLAN_TCL      = $(LAYOUT_DIR)/floorplan.tcl
export PLACED_UTILIZATION     = 53
export PLACEMENT_GROWTH       = 1.06
export CORE_ASPECT_RATIO      = 0.5556
export CORE_MARGIN            = 2.16

# scan flops replace the plain ones once the die exists
export POST_FLOORPLAN_TCL     = $(LAYOUT_DIR)/scan_swap.tcl

# macros, then the pins
export MACRO_PLACEMENT_TCL    = $(LAYOUT_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL   = $(LAYOUT_DIR)/pins.tcl
export PIN_LAYER_HORIZONTAL   = M4
export PIN_LAYER_VERTICAL     = M5
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2
export PIN_CHANNEL_WIDTH      = 19
export COUNTER_STRIP_HEIGHT   = 16

# power grid
export PDN_TCL                = $(LAYOUT_DIR)/pdn.tcl

# placement: chains and clock gates follow the first global placement
export POST_GLOBAL_PLACE_TCL  = $(LAYOUT_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(LAYOUT_DIR)/place_gates.tcl
export SCAN_CHAINS            = 16
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# routing
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
