# clock tree tables of the final layout with the flow's extraction, as the own clock check
# reads it, and closing paths with sign-off's parasitics; the layout tool times one corner a session
REPORTS_LAYOUT ?= $(FLOW_RESULTS)/6_final.odb
REPORTS_DEF ?= $(FLOW_RESULTS)/6_final.def
REPORTS_SPEF_DIR ?= build/signoff/parasitics
CLOCK_DOC_SPEF ?= $(CHECKS_SPEF)

# the tables are built here, and sign-off holds the committed copy in doc/ equal to them
CLOCK_DOC_DIR ?= build/clock_doc
CLOCK_DOC_TABLES ?= $(CLOCK_DOC_DIR)/clock_tables.rst
CLOCK_DOC_CORNERS = SS TT FF
CLOSING_PATHS_DIR ?= build/closing_paths
CLOSING_PATHS_RUN ?= $(CLOCK_DOC_RUN)

.PHONY: clock-doc clock-doc-bad closing-paths closing-paths-bad

# the figures name the run that made the layout
need_run = @test -n "$(1)" || { echo "$(2) must name the run that made the layout, such as $(2)=route-03"; exit 1; }

clock_doc_session = CLOCK_DOC_LAYOUT=$(abspath $(1)) CLOCK_DOC_LEFS="$(CHECKS_LEFS)" CLOCK_DOC_LIBS="$(call checks_libs,$(2))" \
	CLOCK_DOC_SDC=$(CHECKS_SDC) CLOCK_DOC_SPEF=$(abspath $(3)) CLOCK_DOC_CORNER=$(2) CLOCK_DOC_OUT=$(abspath $(4)).txt \
	$(LAYOUT_SESSION) scripts/clock_doc.tcl > $(4).log 2>&1
clock-doc:
	$(call need_run,$(CLOCK_DOC_RUN),CLOCK_DOC_RUN)
	mkdir -p $(CLOCK_DOC_DIR)
	rm -f $(foreach corner,$(CLOCK_DOC_CORNERS),$(CLOCK_DOC_DIR)/$(corner).txt)
	$(foreach corner,$(CLOCK_DOC_CORNERS),$(call clock_doc_session,$(REPORTS_LAYOUT),$(corner),$(CLOCK_DOC_SPEF),$(CLOCK_DOC_DIR)/$(corner)) \
		|| { tail -n 5 $(CLOCK_DOC_DIR)/$(corner).log; exit 1; };)
	python3 scripts/clock_doc.py $(foreach corner,$(CLOCK_DOC_CORNERS),--corner $(corner) $(CLOCK_DOC_DIR)/$(corner).txt) \
		--plan doc/plan.rst --run $(CLOCK_DOC_RUN) --text $(CLOCK_DOC_DIR)/clock_doc.txt --rst $(CLOCK_DOC_TABLES)

# a layout whose trunk buffers are gone, and a corner's report cut short
clock-doc-bad:
	mkdir -p $(CLOCK_DOC_DIR)/bad
	python3 tests/cases/clock_trunk_removed.py $(REPORTS_DEF) $(CLOCK_DOC_DIR)/bad/no_trunk.def
	@$(call refuse,$(call clock_doc_session,$(CLOCK_DOC_DIR)/bad/no_trunk.def,SS,$(CLOCK_DOC_SPEF),$(CLOCK_DOC_DIR)/bad/no_trunk),clock_doc.tcl)
	@tail -n 1 $(CLOCK_DOC_DIR)/bad/no_trunk.log
	@$(call refuse,python3 scripts/clock_doc.py --corner SS tests/cases/clock_doc_cut.txt --plan doc/plan.rst --run bad \
		--text $(CLOCK_DOC_DIR)/bad/clock_doc.txt --rst $(CLOCK_DOC_DIR)/bad/clock_tables.rst,clock_doc.py)

# mode:corner:check, one session each
CLOSING_PATHS_SESSIONS ?= func:SS:setup func:FF:hold shift:FF:hold
part = $(word $(1),$(subst :, ,$(2)))
closing_session = CLOSING_LAYOUT=$(abspath $(REPORTS_LAYOUT)) CLOSING_LEFS="$(CHECKS_LEFS)" CLOSING_SPARE_PREFIX=$(SPARE_PREFIX) \
	CLOSING_THROUGH_FILE=$(CLOSING_THROUGH_FILE) \
	CLOSING_LIBS="$(call checks_libs,$(call part,2,$(1)))" CLOSING_SDC=$(if $(filter func,$(call part,1,$(1))),$(CHECKS_SDC),constraints/$(call part,1,$(1)).sdc) CLOSING_SPEF=$(abspath $(2)) \
	CLOSING_MODE=$(call part,1,$(1)) CLOSING_CORNER=$(call part,2,$(1)) CLOSING_CHECK=$(call part,3,$(1)) CLOSING_OUT=$(abspath $(3)).txt \
	$(LAYOUT_SESSION) scripts/closing_paths.tcl > $(3).log 2>&1
closing-paths:
	$(call need_run,$(CLOSING_PATHS_RUN),CLOSING_PATHS_RUN)
	mkdir -p $(CLOSING_PATHS_DIR)
	rm -f $(CLOSING_PATHS_DIR)/*.txt
	$(foreach session,$(CLOSING_PATHS_SESSIONS),$(call closing_session,$(session),$(REPORTS_SPEF_DIR)/$(call part,2,$(session)).spef,$(CLOSING_PATHS_DIR)/$(subst :,_,$(session))) \
		|| { tail -n 5 $(CLOSING_PATHS_DIR)/$(subst :,_,$(session)).log; exit 1; };)
	python3 scripts/closing_paths.py --setup $(CLOSING_PATHS_DIR)/func_SS_setup.txt \
		--hold $(CLOSING_PATHS_DIR)/func_FF_hold.txt $(CLOSING_PATHS_DIR)/shift_FF_hold.txt --run $(CLOSING_PATHS_RUN) \
		--text $(CLOSING_PATHS_DIR)/closing_paths.txt --rst $(CLOSING_PATHS_DIR)/closing_paths.rst

# parasitics of another design, and a session's report cut short
closing-paths-bad:
	mkdir -p $(CLOSING_PATHS_DIR)/bad
	@$(call refuse,$(call closing_session,func:SS:setup,tests/cases/closing_paths_other.spef,$(CLOSING_PATHS_DIR)/bad/other_spef),closing_paths.tcl)
	@tail -n 1 $(CLOSING_PATHS_DIR)/bad/other_spef.log
	@$(call refuse,python3 scripts/closing_paths.py --setup tests/cases/closing_paths_cut.txt --hold tests/cases/closing_paths_cut.txt \
		--run bad --text $(CLOSING_PATHS_DIR)/bad/closing_paths.txt --rst $(CLOSING_PATHS_DIR)/bad/closing_paths.rst,closing_paths.py)
