ECO_DIR ?= build/eco

# release 1.1: the ECO on release 1.0's routed layout, run by the same tools as the layout
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_RESULTS = $(FLOW_DIR)/results/asap7/pacarana_mp/eco
ECO_REPORTS = $(FLOW_DIR)/reports/asap7/pacarana_mp/eco
ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_LEFS = $(foreach vt,R L SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ECO_PLATFORM)/lef/fakeregfile_128x64.lef $(ECO_PLATFORM)/lef/fakeregfile_64x64.lef
ECO_FUNCTION_LIBS = $(call ASAP7_LIBS,RVT)

# setup repair of the new cells leaves every start cell where it is
export ECO_SETUP_TOOL_ARGS = -skip_cell_moves

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/eco_config.mk WORK_HOME=$(abspath $(FLOW_DIR)) FLOW_VARIANT=eco \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_THREADS) \
	ECO_EDITS=$(abspath $(ECO_PATCH_DIR))/edits.tsv ECO_REMOVED=$(abspath $(ECO_PATCH_DIR))/removed.txt

# the stages of the ECO, keyed by content as the layout's are; the first takes release 1.0's
# final database and the patch, the last two are the stock flow's report and GDS
ECO_STAGE = FLOW_ORFS='$(ECO_ORFS)' FLOW_THREADS=$(FLOW_THREADS) tools/flow_stages.sh $(ECO_RESULTS) flow/eco_config.mk
ECO_STAGES = \
	eco_patch:5_2_route.odb:run,RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl,RUN_LOG_NAME_STEM=5_eco_patch:$(FLOW_RESULTS)/6_final.odb,$(ECO_PATCH_DIR)/edits.tsv,flow/eco_patch.tcl,flow/spare_cells.tcl,flow/spare_cells.mk:ECO_START_ODB,ECO_START_SDC,ECO_SPARE_CELLS,ECO_TREE_SINKS,ECO_HOLD_SETUP_MARGIN,ECO_REPAIR_TOOL_ARGS,ECO_SETUP_TOOL_ARGS \
	eco_fill:6_1_fill.odb:run,RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl,RUN_LOG_NAME_STEM=5_eco_fill:flow/eco_fill.tcl,flow/eco_route.tcl,flow/clock_report.tcl:ECO_SLEW_MARGIN,ECO_HOLD_MARGIN,ECO_SETUP_MARGIN,ECO_HOLD_SETUP_MARGIN,ECO_REPAIR_TOOL_ARGS,ECO_SETUP_TOOL_ARGS \
	6_report:6_final.def:do-6_final.sdc,do-6_report:: \
	gds:6_final.gds:do-gds::GDS_ALLOW_EMPTY

.PHONY: eco-synth eco-edits eco-final

# the netlist of record of release 1.1, synthesized from the patched copy as 1.0's was
eco-synth: eco-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SOURCES="$(ECO_SOURCES)"

$(ECO_PATCH_DIR)/start.v: $(FLOW_RESULTS)/6_final.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	LAYOUT=$(abspath $<) NETLIST=$(abspath $@) laypnr -threads 4 -exit scripts/write_netlist.tcl > $(@D)/start.log 2>&1 \
		|| { tail -n 20 $(@D)/start.log; rm -f $@; exit 1; }

# the cones to copy, found against the netlist that release 1.0 was built from; the solver
# proves the cones of the changed modules that synthesis only restructured
$(ECO_PATCH_DIR)/edits.tsv: $(ECO_SYNTH_DIR)/pacarana_mp.v $(SYNTH_DIR)/pacarana_mp.v $(ECO_PATCH_DIR)/start.v scripts/eco_patch.py eco/rtl.patch
	command -v z3 > /dev/null || { apt-get update -qq && apt-get install -y -qq z3 > /dev/null; }
	python3 scripts/eco_patch.py --old $(SYNTH_DIR)/pacarana_mp.v --new $(ECO_SYNTH_DIR)/pacarana_mp.v \
		--layout $(ECO_PATCH_DIR)/start.v --lef $(ECO_LEFS) --liberty $(ECO_FUNCTION_LIBS) \
		--rtl-patch eco/rtl.patch --top-rtl rtl/pacarana_mp.sv --edits $@ --report $(ECO_PATCH_DIR)/report.txt
	cat $(ECO_PATCH_DIR)/report.txt | head -n 10

eco-edits: eco-synth
	$(MAKE) --no-print-directory $(ECO_PATCH_DIR)/edits.tsv

# release 1.0's layout first, then the ECO on it
eco-final: eco-edits
	$(ECO_STAGE) gds $(ECO_STAGES)

# the netlist of record of release 1.1 against the patched RTL
.PHONY: eco-equivalence
eco-equivalence: eco-synth
	$(MAKE) --no-print-directory eqcheck SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SOURCES="$(ECO_SOURCES)" \
		EQCHECK_NETLIST=$(ECO_SYNTH_DIR)/pacarana_mp.v EQCHECK_STAGES=$(ECO_SYNTH_DIR)/stages EQCHECK_DIR=$(EQCHECK_DIR)/eco
