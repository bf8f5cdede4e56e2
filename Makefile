SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
include tools/handoff.mk
include tools/reports.mk
include tools/eco_bench.mk
include tools/eco.mk

SIGNOFF_CONFIG = signoff/pacarana_mp.toml
# the run that the committed clock tables come from
CLOCK_DOC_RUN ?= signoff-02

.PHONY: help ci bench function model early signoff signoff-run doc-picture

help:
	@echo "make ci        checks run on every landing"
	@echo "make bench     testbench on the RTL through sign-off (lock, design, bench)"
	@echo "make idle-gates  testbench runs on the RTL with its idle clock gate check (idle-gates-bad: refuses two mutants)"
	@echo "make model     protocol models (outside CI)"
	@echo "make synth     synthesis"
	@echo "make flow-place  floorplan and placement"
	@echo "make early     constraints and taps on the placed layout"
	@echo "make signoff   rebuild to GDS, then the whole sign-off in both modes and the project's own checks"
	@echo "make handoff   GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the final layout in build/handoff"
	@echo "make handoff-check  read-back of the views (handoff-check-bad, handoff-compare: views against the block's own port timing)"
	@echo "make checks    the project's own checks on the final layout (checks-bad: each refuses its bad input)"
	@echo "make clock-doc  clock tree tables of the final layout, for doc/clock_tables.rst (clock-doc-bad: refuses its bad inputs)"
	@echo "make closing-paths  worst setup, hold and training-loop paths for the run records (closing-paths-bad)"

# release 1.1: the frozen 1.0 sources with the patches of eco/ applied, in a copy under build/eco
ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch)
ECO_CONFIG = signoff/pacarana_mp_eco.toml

.PHONY: eco-source eco-bench eco-function

# files whose content is unchanged keep their dates, so that later rules see no change
eco-source:
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new
	cp -r rtl tb $(ECO_DIR)/src.new
	for patch in $(ECO_PATCHES); do \
		patch --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(ECO_DIR)/src.new < $$patch || exit 1; \
	done
	mkdir -p $(ECO_SOURCE)
	rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SOURCE)/
	rm -rf $(ECO_DIR)/src.new

eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff_eco_bench

eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco_function

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

# the testbench, its coverage of the RTL and the mutants drawn from the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	sh model/run.sh

early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF) --out build/signoff_early

ci: function idle-gates idle-gates-bad eco-function eco-bench-unpatched synth flow-place equivalence-placed early flow-check flow-check-bad

# every stage from the sources with the views and tables that sign-off holds to the committed
# copies, then the whole sign-off, the own checks, the read-back of the views and the closing
# paths; all run to the end so that every miss is reported
SIGNOFF_BUILT = $(SYNTH_DIR) $(FLOW_DIR) $(EQUIVALENCE_DIR) $(CHECKS_DIR) $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR) $(CLOCK_DOC_DIR) $(CLOSING_PATHS_DIR)
SIGNOFF_AFTER = checks checks-bad idle-gates idle-gates-bad handoff-check handoff-check-bad handoff-compare clock-doc-bad closing-paths closing-paths-bad
signoff:
	rm -rf $(SIGNOFF_BUILT)
	$(MAKE) synth flow-final handoff handoff-pin-table clock-doc
	$(MAKE) signoff-run; status=$$?; $(MAKE) -k $(SIGNOFF_AFTER) || status=1; exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv, and --release applies the release bars
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff $(SIGNOFF_ARGS)

# the README's picture, from the final layout once it exists, else from placement
README_PICTURE_DEF = $(firstword $(wildcard $(FLOW_RESULTS)/6_final.def) $(FLOW_PLACED_DEF))
doc-picture:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(README_PICTURE_DEF)) IMAGE_FILE=$(CURDIR)/doc/images/pacarana_mp.png IMAGE_RESOLUTION=0.3 IMAGE_SIGNAL_NETS=false \
		openroad -no_splash -exit flow/image.tcl > build/doc_picture.log 2>&1 || { tail -n 20 build/doc_picture.log; exit 1; }
