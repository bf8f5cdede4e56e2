SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
include tools/handoff.mk

SIGNOFF_CONFIG = signoff/pacarana_mp.toml

.PHONY: help ci bench function model early signoff signoff-run doc-picture

help:
	@echo "make ci        checks run on every landing"
	@echo "make bench     testbench on the RTL through sign-off (lock, design, bench)"
	@echo "make model     protocol models (outside CI)"
	@echo "make synth     synthesis"
	@echo "make flow-place  floorplan and placement"
	@echo "make early     constraints and taps on the placed layout"
	@echo "make signoff   rebuild to GDS, then the whole sign-off in both modes and the project's own checks"
	@echo "make handoff   GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the final layout in build/handoff"
	@echo "make checks    the project's own checks on the final layout (checks-bad: each refuses its bad input)"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

# the testbench with the mutants drawn from the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_function

model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	sh model/run.sh

early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF) --out build/signoff_early

ci: function synth flow-place equivalence-placed early flow-check flow-check-bad

# every stage from the sources, then the whole sign-off and the own checks; both
# run to the end so that every miss is reported
signoff:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIVALENCE_DIR) $(CHECKS_DIR)
	$(MAKE) synth flow-final
	$(MAKE) signoff-run; status=$$?; $(MAKE) checks checks-bad || status=1; exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff

# the README's picture, from the final layout once it exists, else from placement
README_PICTURE_DEF = $(firstword $(wildcard $(FLOW_RESULTS)/6_final.def) $(FLOW_PLACED_DEF))
doc-picture:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(README_PICTURE_DEF)) IMAGE_FILE=$(CURDIR)/doc/images/pacarana_mp.png IMAGE_RESOLUTION=0.3 IMAGE_SIGNAL_NETS=false \
		openroad -no_splash -exit flow/image.tcl > build/doc_picture.log 2>&1 || { tail -n 20 build/doc_picture.log; exit 1; }
