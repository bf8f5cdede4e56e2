FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/pacarana_mp.v
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_DIR)/results/asap7/pacarana_mp/base
FLOW_REPORTS = $(FLOW_DIR)/reports/asap7/pacarana_mp/base
FLOW_PLACED_DEF = $(FLOW_DIR)/pacarana_mp_placed.def
FLOW_PLACED_NETLIST = $(FLOW_DIR)/pacarana_mp_placed.v

# the layout runs the stock flow's stages with laypnr in place of openroad
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_DIR)) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# a stage whose hook changed is run again, and every stage after it
STAGE_HOOKS = \
	2_1_floorplan:flow/config.mk,flow/floorplan.tcl,flow/scan_swap.tcl \
	2_2_floorplan_macro:flow/pins.tcl \
	3_3_place_gp:flow/scan_stitch.tcl \
	3_4_place_resized:flow/place_gates.tcl

.PHONY: flow-place flow-place-def flow-image flow-check flow-check-bad flow-clean

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: constraints/func.sdc
	mkdir -p $(@D)
	cp $< $@

flow-place: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	@for entry in $(STAGE_HOOKS); do \
		stage=$(FLOW_RESULTS)/$${entry%%:*}.odb; \
		for hook in $$(echo $${entry#*:} | tr , ' '); do \
			if [ -f $$stage ] && [ $$hook -nt $$stage ]; then echo "$$hook changed: $$stage again"; rm -f $$stage; fi; \
		done; \
	done
	$(FLOW_ORFS) place
	$(FLOW_PLACE_REPORT)

# placed DEF and timing at the slow corner
FLOW_PLACE_REPORT = $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_report_place \
		PLACED_DEF=$(abspath $(FLOW_PLACED_DEF)) PLACED_NETLIST=$(abspath $(FLOW_PLACED_NETLIST)) PLACE_REPORT=$(abspath $(FLOW_REPORTS))/3_place_timing.rpt

flow-place-def:
	$(FLOW_PLACE_REPORT)

flow-image: $(FLOW_PLACED_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(FLOW_PLACED_DEF)) IMAGE_FILE=$(abspath $(FLOW_DIR))/pacarana_mp_placed.png \
		openroad -no_splash -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 || { tail -n 20 $(FLOW_DIR)/image.log; exit 1; }

flow-check:
	python3 scripts/check_floorplan.py --def $(FLOW_PLACED_DEF) --config flow/config.mk

# the check must refuse a placement with one counter table macro flipped
flow-check-bad:
	python3 tests/cases/flipped_macro.py $(FLOW_PLACED_DEF) $(FLOW_DIR)/flipped_macro.def
	@if python3 scripts/check_floorplan.py --def $(FLOW_DIR)/flipped_macro.def --config flow/config.mk; then \
		echo "the check passed a flipped macro"; exit 1; \
	else echo "the check refused the flipped macro, as it must"; fi

flow-clean:
	rm -rf $(FLOW_DIR)
