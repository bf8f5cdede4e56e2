# hand-off views of the final layout: GDS, abstract LEF, a Liberty view at each corner,
# the netlist, the extracted SPEF and the constraints of both modes
HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_ROUTED ?= 1

# each corner's view in a session of its own, with the platform's library lists of that corner;
# the first session also extracts the SPEF and writes the LEF and the netlist
handoff_session = $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$(1) \
	HANDOFF_CORNER=$(1) HANDOFF_LIBS='$(2)' HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	HANDOFF_SDC=$(CURDIR)/$(CHECKS_SDC) HANDOFF_ROUTED=$(HANDOFF_ROUTED) HANDOFF_VIEWS=$(3)

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_session,slow,$$(SLOW_LIB_FILES),1)
	$(call handoff_session,typical,$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS),0)
	$(call handoff_session,fast,$$(FAST_LIB_FILES),0)
	mkdir -p $(HANDOFF_DIR)/logs
	@$(foreach mode,$(HANDOFF_MODES),$(foreach entry,$(HANDOFF_VIEW_CORNERS),$(call sdc_session,$(mode),$(entry));))
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/pacarana_mp.gds
	rm -f $(HANDOFF_DIR)/view_*.sdc
	cd $(HANDOFF_DIR) && sha256sum pacarana_mp* > SHA256SUMS
	@ls -l $(HANDOFF_DIR)
	@cat $(HANDOFF_DIR)/SHA256SUMS

# constraints of each mode and corner that a timer reads alone: the project's own, read on the routed
# layout with the SPEF at that corner, with each clock's reference arrival written out, one corner a session
HANDOFF_MODES = func shift
handoff_sdc = $(HANDOFF_DIR)/pacarana_mp_$(1)_$(call corner_name,$(2)).sdc
sdc_log = $(HANDOFF_DIR)/logs/sdc_$(1)_$(call corner_name,$(2)).log
sdc_session = SDC_CORNER=$(call corner_name,$(2)) SDC_LIBS="$(call checks_libs,$(lastword $(subst :, ,$(2))))" \
	SDC_ODB=$(abspath $(HANDOFF_ODB)) SDC_SPEF=$(abspath $(HANDOFF_DIR))/pacarana_mp.spef SDC_SOURCE=constraints/$(1).sdc \
	SDC_OUTPUT=$(abspath $(call handoff_sdc,$(1),$(2))) $(HANDOFF_SESSION) scripts/handoff_sdc.tcl > $(call sdc_log,$(1),$(2)) 2>&1 \
	|| { tail -n 20 $(call sdc_log,$(1),$(2)); exit 1; }

# read-back of the views: each Liberty view by the timer, the LEF against the die and the pin plan,
# and the netlist with the SPEF; then the port timing of each view against the block's own
HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_DEF ?= $(FLOW_RESULTS)/6_final.def
HANDOFF_TIMEOUT ?= 1800
HANDOFF_THREADS ?= 4
HANDOFF_SESSION = timeout $(HANDOFF_TIMEOUT) laypnr -threads $(HANDOFF_THREADS) -exit
HANDOFF_VIEW_CORNERS = slow:SS typical:TT fast:FF
HANDOFF_WRAPPER = $(HANDOFF_CHECK_DIR)/pacarana_mp_view.v

# port timing at a corner (1, as corner:library corner) of a view or of the routed block (2: view or block,
# with the functional constraints as the views were written; own or delivered, with the constraints 5),
# with its libraries (3), into a report (4)
# endpoints of each path group that a port's search reads, of which the report keeps the worst of each check and clock
HANDOFF_PORT_ENDS ?= 20
ports_session = PORTS_CORNER=$(call corner_name,$(1)) PORTS_DESIGN=$(2) PORTS_LIBS="$(3)" PORTS_ENDS=$(HANDOFF_PORT_ENDS) \
	PORTS_WRAPPER=$(abspath $(HANDOFF_WRAPPER)) PORTS_ODB=$(abspath $(HANDOFF_ODB)) PORTS_SPEF=$(abspath $(HANDOFF_DIR))/pacarana_mp.spef \
	PORTS_SDC=$(abspath $(or $(5),$(CHECKS_SDC))) PORTS_REPORT=$(abspath $(4)) \
	$(HANDOFF_SESSION) scripts/handoff_ports.tcl > $(basename $(4)).log 2>&1 $(call status,$(basename $(4)).status)
view_report = $(HANDOFF_CHECK_DIR)/view_$(call corner_name,$(1)).txt
block_report = $(HANDOFF_CHECK_DIR)/block_$(call corner_name,$(1)).txt
view_lib = $(HANDOFF_DIR)/pacarana_mp_$(call corner_name,$(1)).lib

.PHONY: handoff-check handoff-check-liberty handoff-check-lef handoff-check-tracks handoff-check-spef handoff-check-bad
.PHONY: handoff-compare handoff-compare-views handoff-compare-constraints handoff-pin-table

HANDOFF_CHECKS = handoff-check-liberty handoff-check-lef handoff-check-tracks handoff-check-spef
handoff-check:
	@failed=""; for check in $(HANDOFF_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off checks failed:$$failed"; exit 1; fi; echo "hand-off checks passed"

$(HANDOFF_WRAPPER): $(HANDOFF_DIR)/pacarana_mp.v scripts/handoff_check.py
	mkdir -p $(@D)
	$(JUDGE)/handoff_check.py wrapper --netlist $< --output $@

# every port present, every input with setup and hold and every output with clock to output
handoff-check-liberty: $(HANDOFF_WRAPPER)
	@$(foreach entry,$(HANDOFF_VIEW_CORNERS),$(call ports_session,$(entry),view,$(call view_lib,$(entry)),$(call view_report,$(entry)));)
	$(JUDGE)/handoff_check.py liberty --netlist $(HANDOFF_DIR)/pacarana_mp.v \
		--report $(foreach entry,$(HANDOFF_VIEW_CORNERS),$(call view_report,$(entry))) \
		--status $(foreach entry,$(HANDOFF_VIEW_CORNERS),$(basename $(call view_report,$(entry))).status)

# every pin on its planned edge, part of the edge and layer, the supplies on M7, and the size of the die
handoff-check-lef:
	$(JUDGE)/handoff_check.py lef --lef $(HANDOFF_DIR)/pacarana_mp.lef --die $(HANDOFF_DEF) \
		--netlist $(HANDOFF_DIR)/pacarana_mp.v --config $(FLOW_CONFIG)

# every signal pin's centre on a track of its layer, as the layout laid the tracks (its DEF), which
# differ from the offsets of the technology LEF
HANDOFF_TECH_LEF ?= $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef
handoff-check-tracks:
	$(JUDGE)/handoff_check.py tracks --lef $(HANDOFF_DIR)/pacarana_mp.lef --tracks $(HANDOFF_DEF) --tech-lef $(HANDOFF_TECH_LEF)

# netlist and SPEF together, no net without parasitics
spef_session = SPEF_LIBS="$(call checks_libs,SS)" SPEF_NETLIST=$(abspath $(1)) SPEF_FILE=$(abspath $(2)) SPEF_REPORT=$(abspath $(3)) \
	$(HANDOFF_SESSION) scripts/handoff_spef.tcl > $(basename $(3)).log 2>&1 $(call status,$(basename $(3)).status)
handoff-check-spef:
	mkdir -p $(HANDOFF_CHECK_DIR)
	@$(call spef_session,$(HANDOFF_DIR)/pacarana_mp.v,$(HANDOFF_DIR)/pacarana_mp.spef,$(HANDOFF_CHECK_DIR)/spef.txt)
	$(JUDGE)/handoff_check.py spef --report $(HANDOFF_CHECK_DIR)/spef.txt --status $(HANDOFF_CHECK_DIR)/spef.status

# each read-back must refuse a view spoilt by its case in tests/cases
HANDOFF_BAD = $(HANDOFF_CHECK_DIR)/bad
handoff-check-bad: $(HANDOFF_WRAPPER)
	mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/handoff_lib_no_arc.py $(HANDOFF_DIR)/pacarana_mp_slow.lib $(HANDOFF_BAD)/pacarana_mp_slow.lib
	@$(call ports_session,slow:SS,view,$(HANDOFF_BAD)/pacarana_mp_slow.lib,$(HANDOFF_BAD)/view_slow.txt)
	@$(call refuse,$(JUDGE)/handoff_check.py liberty --netlist $(HANDOFF_DIR)/pacarana_mp.v \
		--report $(HANDOFF_BAD)/view_slow.txt --status $(HANDOFF_BAD)/view_slow.status,handoff_liberty)
	python3 tests/cases/handoff_lef_moved_pin.py $(HANDOFF_DIR)/pacarana_mp.lef $(HANDOFF_BAD)/pacarana_mp.lef
	@$(call refuse,$(JUDGE)/handoff_check.py lef --lef $(HANDOFF_BAD)/pacarana_mp.lef --die $(HANDOFF_DEF) \
		--netlist $(HANDOFF_DIR)/pacarana_mp.v --config $(FLOW_CONFIG),handoff_lef)
	python3 tests/cases/handoff_spef_dropped_net.py $(HANDOFF_DIR)/pacarana_mp.spef $(HANDOFF_BAD)/pacarana_mp.spef
	@$(call spef_session,$(HANDOFF_DIR)/pacarana_mp.v,$(HANDOFF_BAD)/pacarana_mp.spef,$(HANDOFF_BAD)/spef.txt)
	@$(call refuse,$(JUDGE)/handoff_check.py spef --report $(HANDOFF_BAD)/spef.txt --status $(HANDOFF_BAD)/spef.status,handoff_spef)
	python3 tests/cases/handoff_lib_late_output.py $(HANDOFF_DIR)/pacarana_mp_slow.lib $(HANDOFF_BAD)/late_output_slow.lib
	@$(call ports_session,slow:SS,view,$(HANDOFF_BAD)/late_output_slow.lib,$(HANDOFF_BAD)/late_output_slow.txt)
	@$(call ports_session,slow:SS,block,$(call checks_libs,SS),$(HANDOFF_BAD)/block_slow.txt)
	@$(call refuse,$(JUDGE)/handoff_check.py compare --view $(HANDOFF_BAD)/late_output_slow.txt --block $(HANDOFF_BAD)/block_slow.txt \
		--status $(HANDOFF_BAD)/late_output_slow.status $(HANDOFF_BAD)/block_slow.status,handoff_compare)
	python3 tests/cases/handoff_lef_off_track.py $(HANDOFF_DIR)/pacarana_mp.lef $(HANDOFF_BAD)/off_track.lef
	@$(call refuse,$(JUDGE)/handoff_check.py tracks --lef $(HANDOFF_BAD)/off_track.lef --tracks $(HANDOFF_DEF) --tech-lef $(HANDOFF_TECH_LEF),handoff_tracks)
	python3 tests/cases/handoff_sdc_other_corner.py $(call handoff_sdc,func,fast:FF) $(call handoff_sdc,func,slow:SS) $(HANDOFF_BAD)/pacarana_mp_func_fast.sdc
	@$(call ports_session,fast:FF,own,$(call checks_libs,FF),$(HANDOFF_BAD)/own_func_fast.txt,$(CHECKS_SDC))
	@$(call ports_session,fast:FF,delivered,$(call checks_libs,FF),$(HANDOFF_BAD)/other_corner_func_fast.txt,$(HANDOFF_BAD)/pacarana_mp_func_fast.sdc)
	@$(call refuse,$(JUDGE)/handoff_check.py constraints --own $(HANDOFF_BAD)/own_func_fast.txt --delivered $(HANDOFF_BAD)/other_corner_func_fast.txt \
		--status $(HANDOFF_BAD)/own_func_fast.status $(HANDOFF_BAD)/other_corner_func_fast.status --name func_fast,handoff_constraints)
	@$(call ports_session,fast:FF,delivered,$(call checks_libs,FF),$(HANDOFF_BAD)/helper_func_fast.txt,$(CHECKS_SDC))
	@$(call refuse,$(JUDGE)/handoff_check.py constraints --own $(HANDOFF_BAD)/own_func_fast.txt --delivered $(HANDOFF_BAD)/helper_func_fast.txt \
		--status $(HANDOFF_BAD)/own_func_fast.status $(HANDOFF_BAD)/helper_func_fast.status --name func_fast,handoff_constraints)
	python3 tests/cases/handoff_sdc_joined_bound.py $(CHECKS_SDC) $(HANDOFF_BAD)/func.sdc
	@$(call refuse,SDC_CORNER=slow SDC_LIBS="$(call checks_libs,SS)" SDC_ODB=$(abspath $(HANDOFF_ODB)) \
		SDC_SPEF=$(abspath $(HANDOFF_DIR))/pacarana_mp.spef SDC_SOURCE=$(HANDOFF_BAD)/func.sdc SDC_OUTPUT=$(abspath $(HANDOFF_BAD))/joined_func_slow.sdc \
		$(HANDOFF_SESSION) scripts/handoff_sdc.tcl > $(HANDOFF_BAD)/joined_bound.log 2>&1,handoff_sdc)
	@grep -q "a bound given -from alone reaches" $(HANDOFF_BAD)/joined_bound.log \
		|| { echo "handoff_sdc refused the joined bound for another reason:"; tail -n 5 $(HANDOFF_BAD)/joined_bound.log; exit 1; }

handoff-compare:
	@failed=""; for check in handoff-compare-views handoff-compare-constraints; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off comparisons failed:$$failed"; exit 1; fi; echo "hand-off comparisons passed"

# each view's port timing against the routed block's at the same corner, with the same constraints
handoff-compare-views: $(HANDOFF_WRAPPER)
	@failed=""; $(foreach entry,$(HANDOFF_VIEW_CORNERS),\
		$(call ports_session,$(entry),view,$(call view_lib,$(entry)),$(call view_report,$(entry))); \
		$(call ports_session,$(entry),block,$(call checks_libs,$(lastword $(subst :, ,$(entry)))),$(call block_report,$(entry))); \
		$(JUDGE)/handoff_check.py compare --view $(call view_report,$(entry)) --block $(call block_report,$(entry)) \
			--status $(basename $(call view_report,$(entry))).status $(basename $(call block_report,$(entry))).status \
			| tee $(HANDOFF_CHECK_DIR)/compare_$(call corner_name,$(entry)).txt; \
		[ $${PIPESTATUS[0]} = 0 ] || failed="$$failed $(call corner_name,$(entry))";) \
	if [ -n "$$failed" ]; then echo "the views differ from the block at:$$failed"; exit 1; fi

# each delivered constraint file against the project's own, as sign-off reads them, on the routed block
# at its corner; the reports name the mode and corner
own_report = $(HANDOFF_CHECK_DIR)/own_$(1)_$(call corner_name,$(2)).txt
delivered_report = $(HANDOFF_CHECK_DIR)/delivered_$(1)_$(call corner_name,$(2)).txt
handoff-compare-constraints:
	mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=""; $(foreach mode,$(HANDOFF_MODES),$(foreach entry,$(HANDOFF_VIEW_CORNERS),\
		$(call ports_session,$(entry),own,$(call checks_libs,$(lastword $(subst :, ,$(entry)))),$(call own_report,$(mode),$(entry)),constraints/$(mode).sdc); \
		$(call ports_session,$(entry),delivered,$(call checks_libs,$(lastword $(subst :, ,$(entry)))),$(call delivered_report,$(mode),$(entry)),$(call handoff_sdc,$(mode),$(entry))); \
		$(JUDGE)/handoff_check.py constraints --own $(call own_report,$(mode),$(entry)) --delivered $(call delivered_report,$(mode),$(entry)) \
			--status $(basename $(call own_report,$(mode),$(entry))).status $(basename $(call delivered_report,$(mode),$(entry))).status \
			--name $(mode)_$(call corner_name,$(entry)) | tee $(HANDOFF_CHECK_DIR)/constraints_$(mode)_$(call corner_name,$(entry)).txt; \
		[ $${PIPESTATUS[0]} = 0 ] || failed="$$failed $(mode)_$(call corner_name,$(entry))";)) \
	if [ -n "$$failed" ]; then echo "the delivered constraints differ from the own ones at:$$failed"; exit 1; fi

# the integration notes' pin table, from the hand-off LEF; sign-off holds the committed copy in doc/ equal to it
HANDOFF_PIN_TABLE ?= $(HANDOFF_CHECK_DIR)/integration_pins.inc
handoff-pin-table:
	mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/handoff_pin_table.py --lef $(HANDOFF_DIR)/pacarana_mp.lef --output $(HANDOFF_PIN_TABLE)
