export LAYOUT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(LAYOUT_DIR)/..)

# design
export DESIGN_NAME = pacarana_mp
export PLATFORM    = asap7
export LAYOUT_SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FUNC_SDC_FILE   = $(PROJECT_DIR)/constraints/func.sdc
export SDC_FILE        = $(LAYOUT_SDC_FILE)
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
# growth from the netlist with scan flops to the routed cells: 6,429 to 7,308 um2 in route-02
export PLACEMENT_GROWTH       = 1.14
export CORE_ASPECT_RATIO      = 0.5556
export CORE_MARGIN            = 2.16
# outline at RTL freeze: route-03's 7,261 um2 of cells, 115 um2 of taps and 3,418 um2 of macros at 53%
export CORE_OUTLINE           = 191.5 106.4

# scan flops replace the plain ones once the die exists
export POST_FLOORPLAN_TCL     = $(LAYOUT_DIR)/scan_swap.tcl

# macros, then the pins where the released block has them (scripts/pin_places.py from release
# 1.2's abstract); flow/pins.tcl placed them by region for releases 1.0 to 1.8
export MACRO_PLACEMENT_TCL    = $(LAYOUT_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL   = $(LAYOUT_DIR)/pin_places.tcl
export PIN_PLACES             = $(LAYOUT_DIR)/pin_places.tsv
export PIN_LAYER_HORIZONTAL   = M4
export PIN_LAYER_VERTICAL     = M5
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2
export PIN_CHANNEL_WIDTH      = 19
export COUNTER_STRIP_HEIGHT   = 16
export COUNTER_PAIR_GAP       = 1.08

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

# clock tree: a placed trunk to the gates, then leaf trees below them
export PRE_CTS_TCL             = $(LAYOUT_DIR)/clock_trunk.tcl
export POST_CTS_TCL            = $(LAYOUT_DIR)/clock_repair.tcl
export PORT_BUFFER_CELL        = BUFx2_ASAP7_75t_R
# the trunk, the core clock mux and the gates are SLVT, like the leaf buffers: in LVT their
# cells took 193 ps of route-03's 341 ps of insertion at SS
export CLOCK_TRUNK_FLAVOR      = SL
export CLOCK_TRUNK_PORT_CELL   = BUFx4_ASAP7_75t_SL
export CLOCK_GATE_CELL         = ICGx2_ASAP7_75t_SL
export CLOCK_TRUNK_ROOT_CELL   = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_BRANCH_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_TAP_CELL    = BUFx12f_ASAP7_75t_SL
# a tap drives at most the eight gates that the most loaded tap of release 1.0's trunk drives; where
# more gates are nearest one tap, they are split by place among taps of their own. The derivative's
# north-east tap took the tracker's four regional gates beside the data buffer's eight SRAM gates,
# reached them 27 ps after the other gates and missed the trunk spread at 37.6 ps (signoff-15)
export CLOCK_TRUNK_TAP_LOADS   = 8
# the trunk's gates by name, the regional gates and the two beside each SRAM; the trunk and the
# padding stop on any other gate that is not an entry-level gate below a regional gate
export CLOCK_TRUNK_GATES       = u_gate_* *.u_read_gate.u_icg *.u_write_gate.u_icg
export CTS_ARGS                = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# a padding buffer with its wire takes about 15.5 ps at SS (route-04); the first pass
# counts 16 so that it stays under the target, and the later passes measure
export CLOCK_PADDING_CELL      = BUFx2_ASAP7_75t_SL
export CLOCK_PADDING_STEP      = 16
export SKIP_CTS_REPAIR_TIMING  = 1
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0

# global route: antennas are repaired on the routes, then timing and the clock are reported
export POST_GLOBAL_ROUTE_TCL   = $(LAYOUT_DIR)/global_route.tcl
export PRE_GLOBAL_ROUTE_TCL    = $(LAYOUT_DIR)/macro_pin_access.tcl

# routed database: hold that the routes took away is mended before the fill cells go in
export PRE_FILLCELL_TCL        = $(LAYOUT_DIR)/eco.tcl
export ECO_HOLD_MARGIN         = 10
