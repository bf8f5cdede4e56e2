FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/pacarana_mp.v
# the layout's settings and its constraints: release 1.0's unless a grade names its own
FLOW_CONFIG ?= flow/config.mk
FLOW_CHECK_ARGS ?= --pin-order flow/pin_places.tsv
FLOW_SDC ?= constraints/flow.sdc
FLOW_FUNC_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_DIR)/results/asap7/pacarana_mp/base
FLOW_REPORTS = $(FLOW_DIR)/reports/asap7/pacarana_mp/base
FLOW_PLACED_DEF = $(FLOW_DIR)/pacarana_mp_placed.def
FLOW_PLACED_NETLIST = $(FLOW_DIR)/pacarana_mp_placed.v

# laypnr's tree builder aims the leaf slew at 70 ps at SS: 78 ps gave 54.2 ps at TT in route-03,
# against sign-off's 60 and a margin of 10% at 54; it copies no clock gates
export CLOCK_TREE_TOOL_ARGS = -no_gate_clones -max_slew 70

# the routed ECO pads only the ends that miss hold, and moves no other cell
export ECO_REPAIR_TOOL_ARGS = -hold_missed_only -skip_cell_moves

# the layout runs the stock flow's stages with laypnr in place of openroad
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(FLOW_DIR)) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# each stage runs when the content of its inputs changed, and every stage after it;
# entries are stage:output:targets:files:settings, with settings named as in flow/config.mk
FLOW_STAGE = FLOW_ORFS='$(FLOW_ORFS)' FLOW_THREADS=$(FLOW_THREADS) tools/flow_stages.sh $(FLOW_RESULTS) $(FLOW_CONFIG)
FLOW_STAGES = \
	1_synth::do-1_synth:$(FLOW_NETLIST),$(FLOW_SDC),$(FLOW_FUNC_SDC):DESIGN_NAME,PLATFORM,ASAP7_USE_VT,CORNER,CORNERS,MACRO_LEFS,MACRO_LIBS,ADDITIONAL_LEFS,ADDITIONAL_LIBS,SLOW_LIB_FILES,FAST_LIB_FILES,LAYOUT_SDC_FILE,FUNC_SDC_FILE,SDC_FILE \
	2_1_floorplan::do-2_1_floorplan,do-2_floorplan.sdc:flow/floorplan.tcl,flow/scan_swap.tcl:PRE_FLOORPLAN_TCL,PLACED_UTILIZATION,PLACEMENT_GROWTH,CORE_ASPECT_RATIO,CORE_MARGIN,CORE_OUTLINE,POST_FLOORPLAN_TCL \
	2_2_floorplan_macro::do-2_2_floorplan_macro:flow/macros.tcl,flow/macros_tall.tcl,flow/pins.tcl,flow/pin_places.tcl,flow/pin_places.tsv,flow/pin_places_tall.tsv:MACRO_PLACEMENT_TCL,POST_MACRO_PLACE_TCL,PIN_PLACES,PIN_LAYER_HORIZONTAL,PIN_LAYER_VERTICAL,MACRO_ROWS_HALO_X,MACRO_ROWS_HALO_Y,PIN_CHANNEL_WIDTH,COUNTER_STRIP_HEIGHT,COUNTER_PAIR_GAP,COUNTER_NORTH_GAP,DATA_BUFFER_TOP_GAP \
	2_3_floorplan_tapcell::do-2_3_floorplan_tapcell:: \
	2_4_floorplan_pdn::do-2_4_floorplan_pdn,do-2_floorplan:flow/pdn.tcl:PDN_TCL \
	3_1_place_gp_skip_io::do-3_1_place_gp_skip_io::PLACE_DENSITY,GPL_TIMING_DRIVEN,GPL_ROUTABILITY_DRIVEN,MIN_ROUTING_LAYER,MAX_ROUTING_LAYER \
	3_2_place_iop::do-3_2_place_iop:: \
	3_3_place_gp::do-3_3_place_gp:flow/scan_stitch.tcl,flow/gate_net_weights.tcl:PRE_GLOBAL_PLACE_TCL,POST_GLOBAL_PLACE_TCL,SCAN_CHAINS,SCAN_GROUP_BY_CLOCK,GATE_NET_WEIGHT \
	3_4_place_resized::do-3_4_place_resized:flow/place_gates.tcl:PRE_RESIZE_TCL \
	3_5_place_dp::do-3_5_place_dp,do-3_place,do-3_place.sdc:flow/spare_cells.tcl:POST_DETAIL_PLACE_TCL,SPARE_PREFIX,SPARE_PITCH_X,SPARE_PITCH_Y,SPARE_CELLS,SPARE_TIE_CELL,SPARE_MAX_DISPLACEMENT \
	4_1_cts::do-4_1_cts,do-4_cts:flow/port_buffers.tcl,flow/clock_trunk.tcl,flow/clock_repair.tcl,flow/clock_report.tcl:PRE_CTS_TCL,POST_CTS_TCL,PORT_BUFFER_CELL,CLOCK_TRUNK_AXIS,CLOCK_MACRO_GROUP_REACH,CLOCK_TRUNK_FLAVOR,CLOCK_TRUNK_PORT_CELL,CLOCK_GATE_CELL,CLOCK_TRUNK_ROOT_CELL,CLOCK_TRUNK_BRANCH_CELL,CLOCK_TRUNK_TAP_CELL,CLOCK_TRUNK_TAP_LOADS,CLOCK_TRUNK_GATES,CLOCK_REGION_GATE_CELL,CLOCK_ENTRY_GATE_CELL,CLOCK_ENTRY_BUFFER_CELL,CLOCK_ENTRY_FANOUT,CLOCK_ENTRY_DIRECT,CLOCK_ENTRY_DIRECT_SINKS,CTS_ARGS,CLOCK_TREE_TOOL_ARGS,CLOCK_PADDING_CELL,CLOCK_PADDING_STEP,CLOCK_PADDING_AIM,CLOCK_PADDING_DRIVE_CELL,CLOCK_PADDING_MIN_STEP,SKIP_CTS_REPAIR_TIMING,HOLD_SLACK_MARGIN,SETUP_SLACK_MARGIN \
	5_1_grt::do-5_1_grt:flow/macro_pin_access.tcl,flow/global_route.tcl,flow/clock_report.tcl:CLOCK_TRUNK_GATES,PRE_GLOBAL_ROUTE_TCL,POST_GLOBAL_ROUTE_TCL,MIN_CLK_ROUTING_LAYER,ROUTING_LAYER_ADJUSTMENT,SKIP_INCREMENTAL_REPAIR,MAX_REPAIR_ANTENNAS_ITER_GRT \
	5_2_route::do-5_2_route::DETAILED_ROUTE_END_ITERATION,MAX_REPAIR_ANTENNAS_ITER_DRT \
	5_3_fillcell::do-5_3_fillcell,do-5_route,do-5_route.sdc:flow/eco.tcl,flow/clock_report.tcl:CLOCK_TRUNK_GATES,PRE_FILLCELL_TCL,ECO_HOLD_MARGIN,ECO_REPAIR_TOOL_ARGS \
	6_1_fill::do-6_1_fill,do-6_1_fill.sdc,do-6_final.sdc:: \
	6_report:6_final.def:do-6_report:: \
	gds:6_final.gds:do-gds::GDS_ALLOW_EMPTY

.PHONY: flow-place flow-cts flow-route flow-eco flow-final flow-place-def flow-image flow-image-routed flow-check flow-check-bad flow-clean

# the stock flow's own copies of the netlist and the constraints, refreshed by content
FLOW_INPUTS = mkdir -p $(FLOW_RESULTS) && \
	{ cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; } && \
	{ cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc || cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; }

flow-place:
	$(FLOW_INPUTS)
	$(FLOW_STAGE) 3_5_place_dp $(FLOW_STAGES)
	$(FLOW_PLACE_REPORT)

flow-cts:
	$(FLOW_INPUTS)
	$(FLOW_STAGE) 4_1_cts $(FLOW_STAGES)

flow-route:
	$(FLOW_INPUTS)
	$(FLOW_STAGE) 5_2_route $(FLOW_STAGES)

flow-eco:
	$(FLOW_INPUTS)
	$(FLOW_STAGE) 5_3_fillcell $(FLOW_STAGES)

flow-final:
	$(FLOW_INPUTS)
	$(FLOW_STAGE) gds $(FLOW_STAGES)

# placed DEF and timing at the slow corner
FLOW_PLACE_REPORT = $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_report_place \
		PLACED_DEF=$(abspath $(FLOW_PLACED_DEF)) PLACED_NETLIST=$(abspath $(FLOW_PLACED_NETLIST)) PLACE_REPORT=$(abspath $(FLOW_REPORTS))/3_place_timing.rpt

flow-place-def:
	$(FLOW_PLACE_REPORT)

flow-image: $(FLOW_PLACED_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(FLOW_PLACED_DEF)) IMAGE_FILE=$(abspath $(FLOW_DIR))/pacarana_mp_placed.png \
		openroad -no_splash -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 || { tail -n 20 $(FLOW_DIR)/image.log; exit 1; }

flow-image-routed: $(FLOW_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(FLOW_DIR))/pacarana_mp_routed.png \
		openroad -no_splash -exit flow/image.tcl > $(FLOW_DIR)/image_routed.log 2>&1 || { tail -n 20 $(FLOW_DIR)/image_routed.log; exit 1; }

flow-check:
	python3 scripts/check_floorplan.py --def $(FLOW_PLACED_DEF) --config $(FLOW_CONFIG) $(FLOW_CHECK_ARGS)

# the check must refuse a placement with one counter table macro flipped
flow-check-bad:
	python3 tests/cases/flipped_macro.py $(FLOW_PLACED_DEF) $(FLOW_DIR)/flipped_macro.def
	@if python3 scripts/check_floorplan.py --def $(FLOW_DIR)/flipped_macro.def --config $(FLOW_CONFIG) $(FLOW_CHECK_ARGS); then \
		echo "the check passed a flipped macro"; exit 1; \
	else echo "the check refused the flipped macro, as it must"; fi

flow-clean:
	rm -rf $(FLOW_DIR)
