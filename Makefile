SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
include tools/handoff.mk
include tools/reports.mk
include tools/eco_bench.mk
include tools/metal_bench.mk
include tools/mutant_cases.mk
include tools/bench_checks.mk
include tools/eco.mk
include tools/metal.mk

SIGNOFF_CONFIG = signoff/pacarana_mp.toml
# the run that the committed clock tables come from
CLOCK_DOC_RUN ?= signoff-16

.PHONY: help ci bench function model early signoff signoff-run doc-picture

help:
	@echo "make ci        checks run on every landing"
	@echo "make bench     testbench on the RTL through sign-off (lock, design, bench)"
	@echo "make idle-gates  testbench runs on the RTL with its idle clock gate check (idle-gates-bad: refuses the power-only mutants)"
	@echo "make mutant-cases  each surviving mutant of tests/cases/mutants.tsv fails its run on a patched copy (mutant-cases-bad)"
	@echo "make model     protocol models (outside CI), of release 1.0 and of the 1.2 copy"
	@echo "make metal-bench-unpatched  train_hold on the 1.2 and the 1.1 RTL (metal-bench-unpatched-bad: refuses the 1.2 RTL as 1.1's)"
	@echo "make synth     synthesis"
	@echo "make flow-place  floorplan and placement"
	@echo "make early     constraints and taps on the placed layout"
	@echo "make signoff   rebuild to GDS, then the whole sign-off in both modes and the project's own checks"
	@echo "make handoff   GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the final layout in build/handoff"
	@echo "make handoff-check  read-back of the views (handoff-check-bad, handoff-compare: views against the block's own port timing)"
	@echo "make checks    the project's own checks on the final layout (checks-bad: each refuses its bad input)"
	@echo "make clock-doc  clock tree tables of the final layout, for doc/clock_tables.rst (clock-doc-bad: refuses its bad inputs)"
	@echo "make closing-paths  worst setup, hold and training-loop paths for the run records (closing-paths-bad)"
	@echo "make tall-final  the derivative for a turned slot (release 1.6) to GDS; tall-signoff-run, tall-checks, tall-flow-check(-bad)"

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

# release 1.2: release 1.1's copy with the patches of metal/ applied on top, under build/metal
METAL_DIR = build/metal
METAL_SOURCE = $(METAL_DIR)/src
METAL_PATCHES = $(wildcard metal/rtl.patch metal/bench.patch metal/model.patch)
METAL_CONFIG = signoff/pacarana_mp_metal.toml

.PHONY: metal-source metal-bench metal-function

metal-source:
	rm -rf $(METAL_DIR)/src.new
	mkdir -p $(METAL_DIR)/src.new
	cp -r rtl tb model $(METAL_DIR)/src.new
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
		patch --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(METAL_DIR)/src.new < $$patch || exit 1; \
	done
	mkdir -p $(METAL_SOURCE)
	rsync -rc --delete $(METAL_DIR)/src.new/ $(METAL_SOURCE)/
	rm -rf $(METAL_DIR)/src.new

metal-bench: metal-source
	signoff run $(METAL_CONFIG) --only lock,design,bench --out build/signoff_metal_bench

metal-function: metal-source
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_metal_function

# release 1.3: the 1 GHz grade, release 1.2's copy with the grade's patch of ghz/ on top under
# build/ghz, synthesized and laid out on its own with its constraints and layout settings
GHZ_DIR = build/ghz
GHZ_SOURCE = $(GHZ_DIR)/src
GHZ_PATCHES = $(wildcard ghz/rtl.patch)
GHZ_CONFIG = signoff/pacarana_mp_1ghz.toml
GHZ_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("ghz/design.json"))["files"]))')
GHZ_SDC = constraints/func_1ghz.sdc
GHZ_SYNTH_DIR = $(GHZ_DIR)/synth
GHZ_FLOW_DIR = $(GHZ_DIR)/flow
GHZ_FLOW_VARS = FLOW_DIR=$(GHZ_FLOW_DIR) FLOW_NETLIST=$(GHZ_SYNTH_DIR)/pacarana_mp.v FLOW_CONFIG=flow/ghz_config.mk \
	FLOW_FUNC_SDC=$(GHZ_SDC) FLOW_CHECK_ARGS="--spare-prefix $(SPARE_PREFIX) --pin-order flow/pin_places.tsv"
GHZ_RESULTS = $(GHZ_FLOW_DIR)/results/asap7/pacarana_mp/base
GHZ_PLACED_DEF = $(GHZ_FLOW_DIR)/pacarana_mp_placed.def

.PHONY: ghz-source ghz-bench ghz-function ghz-synth ghz-place ghz-route ghz-final ghz-early ghz-flow-check ghz-flow-check-bad \
	ghz-equivalence ghz-equivalence-placed ghz-signoff-run

ghz-source:
	rm -rf $(GHZ_DIR)/src.new
	mkdir -p $(GHZ_DIR)/src.new
	cp -r rtl tb model $(GHZ_DIR)/src.new
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(GHZ_PATCHES); do \
		patch --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(GHZ_DIR)/src.new < $$patch || exit 1; \
	done
	mkdir -p $(GHZ_SOURCE)
	rsync -rc --delete $(GHZ_DIR)/src.new/ $(GHZ_SOURCE)/
	rm -rf $(GHZ_DIR)/src.new

ghz-bench: ghz-source
	signoff run $(GHZ_CONFIG) --only lock,design,bench --out build/signoff_ghz_bench

ghz-function: ghz-source
	signoff run $(GHZ_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ghz_function

ghz-synth: ghz-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GHZ_SYNTH_DIR) SYNTH_SOURCES="$(GHZ_SOURCES)" SYNTH_SDC=$(GHZ_SDC)

ghz-place ghz-route ghz-final: ghz-synth
	$(MAKE) --no-print-directory $(patsubst ghz-%,flow-%,$@) $(GHZ_FLOW_VARS)

ghz-flow-check:
	$(MAKE) --no-print-directory flow-check $(GHZ_FLOW_VARS)

# besides the flipped macro, the check must refuse two pins that trade places
ghz-flow-check-bad:
	$(MAKE) --no-print-directory flow-check-bad $(GHZ_FLOW_VARS)
	python3 tests/cases/swapped_pins.py $(GHZ_PLACED_DEF) flow/pin_places.tsv $(GHZ_FLOW_DIR)/swapped_pins.def
	@if python3 scripts/check_floorplan.py --def $(GHZ_FLOW_DIR)/swapped_pins.def --config flow/ghz_config.mk \
		--spare-prefix $(SPARE_PREFIX) --pin-order flow/pin_places.tsv; then \
		echo "the check passed two pins out of order"; exit 1; \
	else echo "the check refused two pins out of order, as it must"; fi

# release 1.2's pin places, which the grade keeps, from its abstract
.PHONY: pin-places
pin-places:
	python3 scripts/pin_places.py --lef $(METAL_DIR)/handoff/pacarana_mp.lef \
		--source "release 1.2's abstract LEF (make metal-tables)" --output $(METAL_DIR)/pin_places.tsv

ghz-equivalence ghz-equivalence-placed: ghz-synth
	$(MAKE) --no-print-directory $(patsubst ghz-%,%,$@) SYNTH_DIR=$(GHZ_SYNTH_DIR) SYNTH_SOURCES="$(GHZ_SOURCES)" \
		EQCHECK_DIR=$(EQCHECK_DIR)/ghz EQCHECK_NETLIST=$(GHZ_SYNTH_DIR)/pacarana_mp.v EQCHECK_STAGES=$(GHZ_SYNTH_DIR)/stages \
		EQCHECK_PLACED_NETLIST=$(GHZ_FLOW_DIR)/pacarana_mp_placed.v

ghz-early: ghz-place
	signoff run $(GHZ_CONFIG) --early $(GHZ_PLACED_DEF) --out build/signoff_ghz_early

ghz-signoff-run:
	signoff run $(GHZ_CONFIG) --out build/signoff_ghz $(SIGNOFF_ARGS)

# release 1.4: release 1.2's copy with the write-strobe clock gates of lp/ on top under build/lp,
# synthesized and laid out on its own at 800 MHz
LP_DIR = build/lp
LP_SOURCE = $(LP_DIR)/src
LP_PATCHES = $(wildcard lp/rtl.patch)
LP_CONFIG = signoff/pacarana_mp_lp.toml
LP_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))')
LP_SDC = constraints/func.sdc
LP_SYNTH_DIR = $(LP_DIR)/synth
LP_FLOW_DIR = $(LP_DIR)/flow
LP_FLOW_VARS = FLOW_DIR=$(LP_FLOW_DIR) FLOW_NETLIST=$(LP_SYNTH_DIR)/pacarana_mp.v FLOW_CONFIG=flow/lp_build_config.mk \
	FLOW_FUNC_SDC=$(LP_SDC) FLOW_CHECK_ARGS="--spare-prefix $(SPARE_PREFIX) --pin-order flow/pin_places.tsv"
LP_RESULTS = $(LP_FLOW_DIR)/results/asap7/pacarana_mp/base
LP_PLACED_DEF = $(LP_FLOW_DIR)/pacarana_mp_placed.def

.PHONY: lp-source lp-bench lp-function lp-synth lp-place lp-route lp-final lp-early lp-flow-check lp-flow-check-bad \
	lp-equivalence lp-equivalence-placed lp-signoff-run

# lanes that run side by side take the copy and the netlist in turn
lp-source:
	mkdir -p $(LP_DIR)
	flock $(LP_DIR)/source.lock $(MAKE) --no-print-directory lp-source-copy

.PHONY: lp-source-copy
lp-source-copy:
	rm -rf $(LP_DIR)/src.new
	mkdir -p $(LP_DIR)/src.new
	cp -r rtl tb model $(LP_DIR)/src.new
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(LP_PATCHES); do \
		patch --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(LP_DIR)/src.new < $$patch || exit 1; \
	done
	mkdir -p $(LP_SOURCE)
	rsync -rc --delete $(LP_DIR)/src.new/ $(LP_SOURCE)/
	rm -rf $(LP_DIR)/src.new

lp-bench: lp-source
	signoff run $(LP_CONFIG) --only lock,design,bench --out build/signoff_lp_bench

lp-function: lp-source
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_lp_function

lp-synth: lp-source
	flock $(LP_DIR)/synth.lock $(MAKE) --no-print-directory synth SYNTH_DIR=$(LP_SYNTH_DIR) SYNTH_SOURCES="$(LP_SOURCES)" SYNTH_SDC=$(LP_SDC)

lp-place lp-route lp-final: lp-synth
	$(MAKE) --no-print-directory $(patsubst lp-%,flow-%,$@) $(LP_FLOW_VARS)

lp-flow-check:
	$(MAKE) --no-print-directory flow-check $(LP_FLOW_VARS)

lp-flow-check-bad:
	$(MAKE) --no-print-directory flow-check-bad $(LP_FLOW_VARS)
	python3 tests/cases/swapped_pins.py $(LP_PLACED_DEF) flow/pin_places.tsv $(LP_FLOW_DIR)/swapped_pins.def
	@if python3 scripts/check_floorplan.py --def $(LP_FLOW_DIR)/swapped_pins.def --config flow/lp_build_config.mk \
		--spare-prefix $(SPARE_PREFIX) --pin-order flow/pin_places.tsv; then \
		echo "the check passed two pins out of order"; exit 1; \
	else echo "the check refused two pins out of order, as it must"; fi

lp-equivalence lp-equivalence-placed: lp-synth
	$(MAKE) --no-print-directory $(patsubst lp-%,%,$@) SYNTH_DIR=$(LP_SYNTH_DIR) SYNTH_SOURCES="$(LP_SOURCES)" \
		EQCHECK_DIR=$(EQCHECK_DIR)/lp EQCHECK_NETLIST=$(LP_SYNTH_DIR)/pacarana_mp.v EQCHECK_STAGES=$(LP_SYNTH_DIR)/stages \
		EQCHECK_PLACED_NETLIST=$(LP_FLOW_DIR)/pacarana_mp_placed.v

# the build's netlist against release 1.2's RTL, each write-strobe gate standing for the load
# enable that it replaced
.PHONY: lp-equivalence-release12
lp-equivalence-release12: lp-synth metal-source
	$(MAKE) --no-print-directory eqcheck SYNTH_DIR=$(LP_SYNTH_DIR) SYNTH_SOURCES="$(METAL_SOURCES)" EQCHECK_DIR=$(EQCHECK_DIR)/lp_against_12 \
		EQCHECK_NETLIST=$(LP_SYNTH_DIR)/pacarana_mp.v EQCHECK_STAGES=$(LP_SYNTH_DIR)/stages EQCHECK_JOB_OPTIONS="clock_gates: as_enables"

# the build against release 1.2 through their netlists: each netlist against its own RTL, then the
# build's netlist against release 1.2's register by register, with the registers that the change
# renamed paired through lp/register_names.tsv and the write-strobe gates standing for load enables
LP_AGAINST_12 = NETLISTS_GOLDEN_DIR=$(METAL_SYNTH_DIR) NETLISTS_NAMES=lp/register_names.tsv
LP_EQUIVALENCE_BAD = $(LP_DIR)/equivalence_bad
.PHONY: lp-equivalence-release12-flops lp-equivalence-release12-flops-bad
lp-equivalence-release12-flops: metal-equivalence lp-equivalence
	$(MAKE) --no-print-directory equivalence-netlists $(LP_AGAINST_12) NETLISTS_CANDIDATE_DIR=$(LP_SYNTH_DIR) \
		NETLISTS_DIR=$(EQUIVALENCE_DIR)/lp_against_12_flops

# the same check on a copy of the build with one field's strobe changed must prove a difference
lp-equivalence-release12-flops-bad: lp-source metal-synth
	rm -rf $(LP_EQUIVALENCE_BAD)
	mkdir -p $(LP_EQUIVALENCE_BAD)
	cp -r $(LP_SOURCE)/rtl $(LP_EQUIVALENCE_BAD)
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(LP_EQUIVALENCE_BAD) \
		< tests/cases/equivalence_tag_strobe.patch
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP_EQUIVALENCE_BAD)/synth \
		SYNTH_SOURCES="$(patsubst $(LP_SOURCE)/%,$(LP_EQUIVALENCE_BAD)/%,$(LP_SOURCES))"
	$(MAKE) --no-print-directory equivalence-netlists-refused $(LP_AGAINST_12) NETLISTS_CANDIDATE_DIR=$(LP_EQUIVALENCE_BAD)/synth \
		NETLISTS_DIR=$(EQUIVALENCE_DIR)/lp_against_12_flops_bad

lp-early: lp-place
	signoff run $(LP_CONFIG) --early $(LP_PLACED_DEF) --out build/signoff_lp_early

lp-signoff-run:
	signoff run $(LP_CONFIG) --out build/signoff_lp $(SIGNOFF_ARGS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

# the testbench, its coverage of the RTL and the mutants drawn from the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

model: metal-source
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	sh model/run.sh
	MODEL_BUILD_DIR=$(METAL_DIR)/model sh $(METAL_SOURCE)/model/run.sh

early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF) --out build/signoff_early

# six lanes side by side, each in order and with its own build folders and log; every lane
# runs to its end, and the log of each is printed after all have ended
CI_LANES = ci-function ci-updates ci-layout ci-grade ci-lower ci-tall
CI_FUNCTION = function bench-checks idle-gates idle-gates-bad mutant-cases mutant-cases-bad
CI_UPDATES = eco-function eco-bench-checks eco-bench-unpatched metal-function metal-bench-checks metal-bench-unpatched metal-bench-unpatched-bad
CI_LAYOUT = synth flow-place equivalence-placed early flow-check flow-check-bad
CI_GRADE = ghz-function ghz-bench-checks ghz-place ghz-equivalence-placed ghz-early ghz-flow-check ghz-flow-check-bad
CI_LOWER = lp-function lp-bench-checks lp-place lp-equivalence-placed lp-early lp-flow-check lp-flow-check-bad
CI_TALL = tall-place tall-equivalence-placed tall-early tall-flow-check tall-flow-check-bad
.PHONY: $(CI_LANES)

ci:
	rm -rf build/ci
	mkdir -p build/ci
	status=0; $(MAKE) --no-print-directory -k -j6 $(CI_LANES) || status=1; \
	for lane in $(CI_LANES); do echo "==== $$lane"; cat build/ci/$$lane.log; echo "==== $$lane: $$(cat build/ci/$$lane.status)"; done; \
	for lane in $(CI_LANES); do [ "$$(cat build/ci/$$lane.status)" = 0 ] || status=1; done; exit $$status

ci_lane = started=$$(date +%s); failed=""; for target in $(1); do \
		$(MAKE) --no-print-directory -j1 $$target || failed="$$failed $$target"; \
	done > build/ci/$@.log 2>&1; \
	echo "lane $@: $$(( $$(date +%s) - started )) s, failed:$${failed:- none}" >> build/ci/$@.log; \
	if [ -n "$$failed" ]; then echo 1 > build/ci/$@.status; else echo 0 > build/ci/$@.status; fi; [ -z "$$failed" ]
ci-function:
	@$(call ci_lane,$(CI_FUNCTION))
ci-updates:
	@$(call ci_lane,$(CI_UPDATES))
ci-layout:
	@$(call ci_lane,$(CI_LAYOUT))
ci-grade:
	@$(call ci_lane,$(CI_GRADE))
ci-lower:
	@$(call ci_lane,$(CI_LOWER))
ci-tall:
	@$(call ci_lane,$(CI_TALL))

# the views, tables and own checks of release 1.1 take the ECO's layout, and the patched copy
# where they simulate the RTL; each writes into its own folder under build/eco
ECO_LAYOUT = build/flow/results/asap7/pacarana_mp/eco
ECO_BENCH_FILES = $(ECO_SOURCE)/tb/pmp_ref_model.sv $(ECO_SOURCE)/tb/pacarana_mp_tb.sv
ECO_VARS = CHECKS_DIR=$(ECO_DIR)/checks CHECKS_LAYOUT=$(ECO_LAYOUT)/6_final.def CHECKS_SPEF=$(ECO_LAYOUT)/6_final.spef \
	CHECKS_BENCH="$(ECO_BENCH_FILES)" \
	IDLE_GATES_DIR=$(ECO_DIR)/idle_gates \
	IDLE_GATES_TESTS="$(IDLE_GATES_TESTS_ECO)" \
	HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_check \
	HANDOFF_ODB=$(ECO_LAYOUT)/6_final.odb HANDOFF_GDS=$(ECO_LAYOUT)/6_final.gds HANDOFF_DEF=$(ECO_LAYOUT)/6_final.def \
	REPORTS_LAYOUT=$(ECO_LAYOUT)/6_final.odb REPORTS_DEF=$(ECO_LAYOUT)/6_final.def REPORTS_SPEF_DIR=build/signoff_eco/parasitics \
	CLOCK_DOC_DIR=$(ECO_DIR)/clock_doc CLOSING_PATHS_DIR=$(ECO_DIR)/closing_paths CLOCK_DOC_RUN=$(ECO_RUN) \
	SPARE_TABLE_DEF=$(ECO_LAYOUT)/6_final.def SPARE_TABLE_DIR=$(ECO_DIR)/spare_table
IDLE_GATES_TESTS_ECO = workload random idle_gaps index_spacing data_first lookup_sweep core_reset ahb_reset buffer_full cancels errors count_saturation count_aliases \
	ahb_pipelined ahb_slow landing_write
# the run that the committed tables of release 1.1 come from
ECO_RUN ?= signoff-16
# checks that simulate the RTL take the patched copy; their bad inputs stay on the frozen RTL
ECO_RTL_VARS = SYNTH_SOURCES="$(ECO_SOURCES)"

.PHONY: eco-frozen eco-tables eco-signoff-run

# the frozen table of the ECO's sign-off, from the cells that the patch removed
eco-frozen:
	python3 scripts/frozen_except.py --removed $(ECO_DIR)/patch/removed.txt \
		--start $(FLOW_RESULTS)/6_final.def --spare-prefix $(SPARE_PREFIX) --output $(ECO_DIR)/frozen.toml

eco-tables: eco-frozen
	$(MAKE) handoff handoff-pin-table spare-table $(ECO_VARS)

eco-signoff-run:
	signoff run $(ECO_CONFIG) --out build/signoff_eco $(SIGNOFF_ARGS)

# the own checks and read-backs on the ECO's layout
eco-checks eco-idle-gates:
	$(MAKE) $(patsubst eco-%,%,$@) $(ECO_VARS) $(ECO_RTL_VARS)
eco-checks-bad eco-handoff-check eco-handoff-check-bad eco-handoff-compare eco-closing-paths eco-closing-paths-bad eco-clock-doc:
	$(MAKE) $(patsubst eco-%,%,$@) $(ECO_VARS)

# the views, tables and own checks of release 1.2 take the metal-only change's layout and chain report
METAL_LAYOUT = build/flow/results/asap7/pacarana_mp/metal
METAL_BENCH_FILES = $(METAL_SOURCE)/tb/pmp_ref_model.sv $(METAL_SOURCE)/tb/pacarana_mp_tb.sv
METAL_IDLE_GATES_TESTS ?= $(IDLE_GATES_TESTS_ECO) train_hold
METAL_VARS = CHECKS_DIR=$(METAL_DIR)/checks CHECKS_LAYOUT=$(METAL_LAYOUT)/6_final.def CHECKS_SPEF=$(METAL_LAYOUT)/6_final.spef \
	CHECKS_BENCH="$(METAL_BENCH_FILES)" CHECKS_CHAINS=$(METAL_CHAINS) \
	IDLE_GATES_DIR=$(METAL_DIR)/idle_gates IDLE_GATES_TESTS="$(METAL_IDLE_GATES_TESTS)" \
	HANDOFF_DIR=$(METAL_DIR)/handoff HANDOFF_CHECK_DIR=$(METAL_DIR)/handoff_check \
	HANDOFF_ODB=$(METAL_LAYOUT)/6_final.odb HANDOFF_GDS=$(METAL_LAYOUT)/6_final.gds HANDOFF_DEF=$(METAL_LAYOUT)/6_final.def \
	REPORTS_LAYOUT=$(METAL_LAYOUT)/6_final.odb REPORTS_DEF=$(METAL_LAYOUT)/6_final.def REPORTS_SPEF_DIR=build/signoff_metal/parasitics \
	CLOCK_DOC_DIR=$(METAL_DIR)/clock_doc CLOSING_PATHS_DIR=$(METAL_DIR)/closing_paths CLOCK_DOC_RUN=$(METAL_RUN) \
	CLOSING_THROUGH_FILE=$(abspath $(METAL_PATCH_DIR))/through.txt CLOSING_PATHS_SESSIONS="func:SS:setup shift:SS:setup func:FF:hold shift:FF:hold" \
	SPARE_TABLE_DEF=$(METAL_LAYOUT)/6_final.def SPARE_TABLE_DIR=$(METAL_DIR)/spare_table SPARE_TABLE_ARGS=--taken
# the run that the committed tables of release 1.2 come from
METAL_RUN ?= signoff-16
METAL_RTL_VARS = SYNTH_SOURCES="$(METAL_SOURCES)"

.PHONY: metal-tables metal-signoff-run metal-lef-compare

metal-tables:
	$(MAKE) handoff handoff-pin-table spare-table clock-doc $(METAL_VARS)
	$(MAKE) metal-nets

metal-signoff-run:
	signoff run $(METAL_CONFIG) --out build/signoff_metal $(SIGNOFF_ARGS)

# the abstract of release 1.2 must be release 1.1's; a copy with one pin moved must be refused
metal-lef-compare:
	python3 scripts/lef_compare.py $(ECO_DIR)/handoff/pacarana_mp.lef $(METAL_DIR)/handoff/pacarana_mp.lef
	mkdir -p $(METAL_DIR)/lef_bad
	awk '/^ *PIN / && !moved { pin = 1 } pin && /^ *RECT / && !moved { $$2 = $$2 + 0.048; $$4 = $$4 + 0.048; moved = 1 } { print }' \
		$(METAL_DIR)/handoff/pacarana_mp.lef > $(METAL_DIR)/lef_bad/pin_moved.lef
	@if python3 scripts/lef_compare.py $(ECO_DIR)/handoff/pacarana_mp.lef $(METAL_DIR)/lef_bad/pin_moved.lef; then \
		echo "lef_compare passed a moved pin"; exit 1; \
	else \
		echo "lef_compare refused a moved pin, as it must"; \
	fi

metal-checks metal-idle-gates:
	$(MAKE) $(patsubst metal-%,%,$@) $(METAL_VARS) $(METAL_RTL_VARS)
metal-checks-bad metal-handoff-check metal-handoff-check-bad metal-handoff-compare metal-closing-paths metal-clock-doc:
	$(MAKE) $(patsubst metal-%,%,$@) $(METAL_VARS)

# the views, tables and own checks of release 1.3 take the grade's layout, constraints and period,
# and the grade's copy where they simulate the RTL; each writes into its own folder under build/ghz
GHZ_BENCH_FILES = $(GHZ_SOURCE)/tb/pmp_ref_model.sv $(GHZ_SOURCE)/tb/pacarana_mp_tb.sv
GHZ_REPORTS = $(GHZ_FLOW_DIR)/reports/asap7/pacarana_mp/base
GHZ_VARS = $(GHZ_FLOW_VARS) CHECKS_DIR=$(GHZ_DIR)/checks CHECKS_LAYOUT=$(GHZ_RESULTS)/6_final.def CHECKS_SPEF=$(GHZ_RESULTS)/6_final.spef \
	CHECKS_BENCH="$(GHZ_BENCH_FILES)" CHECKS_CHAINS=$(GHZ_REPORTS)/scan_chains.txt \
	CHECKS_SDC=$(GHZ_SDC) CHECKS_PERIOD_PS=1000 CHECKS_PLUSARGS=+period_ns=1.0 \
	IDLE_GATES_DIR=$(GHZ_DIR)/idle_gates IDLE_GATES_TESTS="$(METAL_IDLE_GATES_TESTS)" \
	HANDOFF_DIR=$(GHZ_DIR)/handoff HANDOFF_CHECK_DIR=$(GHZ_DIR)/handoff_check \
	HANDOFF_ODB=$(GHZ_RESULTS)/6_final.odb HANDOFF_GDS=$(GHZ_RESULTS)/6_final.gds HANDOFF_DEF=$(GHZ_RESULTS)/6_final.def \
	REPORTS_LAYOUT=$(GHZ_RESULTS)/6_final.odb REPORTS_DEF=$(GHZ_RESULTS)/6_final.def REPORTS_SPEF_DIR=build/signoff_ghz/parasitics \
	CLOCK_DOC_DIR=$(GHZ_DIR)/clock_doc CLOSING_PATHS_DIR=$(GHZ_DIR)/closing_paths CLOCK_DOC_RUN=$(GHZ_RUN) \
	SPARE_TABLE_DEF=$(GHZ_RESULTS)/6_final.def SPARE_TABLE_DIR=$(GHZ_DIR)/spare_table
# the run that the committed tables of release 1.3 come from
GHZ_RUN ?= signoff-16
GHZ_RTL_VARS = SYNTH_SOURCES="$(GHZ_SOURCES)"

.PHONY: ghz-tables
ghz-tables:
	$(MAKE) handoff handoff-pin-table spare-table clock-doc $(GHZ_VARS)

ghz-checks ghz-idle-gates:
	$(MAKE) $(patsubst ghz-%,%,$@) $(GHZ_VARS) $(GHZ_RTL_VARS)
ghz-checks-bad ghz-handoff ghz-handoff-check ghz-handoff-check-bad ghz-handoff-compare ghz-closing-paths ghz-clock-doc:
	$(MAKE) $(patsubst ghz-%,%,$@) $(GHZ_VARS)

# the views, tables and own checks of release 1.4 take the build's layout, and the build's copy
# where they simulate the RTL; each writes into its own folder under build/lp. The idle gate
# check adds the write-strobe gates through scripts/entry_gates_check.sv
LP_BENCH_FILES = $(LP_SOURCE)/tb/pmp_ref_model.sv $(LP_SOURCE)/tb/pacarana_mp_tb.sv
LP_REPORTS = $(LP_FLOW_DIR)/reports/asap7/pacarana_mp/base
LP_VARS = $(LP_FLOW_VARS) CHECKS_DIR=$(LP_DIR)/checks CHECKS_LAYOUT=$(LP_RESULTS)/6_final.def CHECKS_SPEF=$(LP_RESULTS)/6_final.spef \
	CHECKS_BENCH="$(LP_BENCH_FILES)" CHECKS_CHAINS=$(LP_REPORTS)/scan_chains.txt \
	CHECKS_SDC=$(LP_SDC) CHECKS_GATES=270 \
	IDLE_GATES_DIR=$(LP_DIR)/idle_gates IDLE_GATES_TESTS="$(METAL_IDLE_GATES_TESTS)" \
	IDLE_GATES_BENCH="scripts/entry_gates_check.sv $(LP_BENCH_FILES)" IDLE_GATES_JUDGE_ARGS="--entry-gates 224" \
	HANDOFF_DIR=$(LP_DIR)/handoff HANDOFF_CHECK_DIR=$(LP_DIR)/handoff_check \
	HANDOFF_ODB=$(LP_RESULTS)/6_final.odb HANDOFF_GDS=$(LP_RESULTS)/6_final.gds HANDOFF_DEF=$(LP_RESULTS)/6_final.def \
	REPORTS_LAYOUT=$(LP_RESULTS)/6_final.odb REPORTS_DEF=$(LP_RESULTS)/6_final.def REPORTS_SPEF_DIR=build/signoff_lp/parasitics \
	CLOCK_DOC_DIR=$(LP_DIR)/clock_doc CLOSING_PATHS_DIR=$(LP_DIR)/closing_paths CLOCK_DOC_RUN=$(LP_RUN) \
	SPARE_TABLE_DEF=$(LP_RESULTS)/6_final.def SPARE_TABLE_DIR=$(LP_DIR)/spare_table
# the run that the committed tables of release 1.7 come from
LP_RUN ?= signoff-16
LP_RTL_VARS = SYNTH_SOURCES="$(LP_SOURCES)"

.PHONY: lp-tables
lp-tables:
	$(MAKE) handoff handoff-pin-table spare-table clock-doc $(LP_VARS)

# release 1.7 keeps release 1.4's abstract, so the die's floorplan and routing to the block stay;
# a copy with one pin moved must be refused
LP_ABSTRACT_KEPT = lp/abstract_release14.lef
.PHONY: lp-lef-compare
lp-lef-compare:
	python3 scripts/lef_compare.py $(LP_ABSTRACT_KEPT) $(LP_DIR)/handoff/pacarana_mp.lef
	mkdir -p $(LP_DIR)/lef_bad
	awk '/^ *PIN / && !moved { pin = 1 } pin && /^ *RECT / && !moved { $$2 = $$2 + 0.048; $$4 = $$4 + 0.048; moved = 1 } { print }' \
		$(LP_DIR)/handoff/pacarana_mp.lef > $(LP_DIR)/lef_bad/pin_moved.lef
	@if python3 scripts/lef_compare.py $(LP_ABSTRACT_KEPT) $(LP_DIR)/lef_bad/pin_moved.lef; then \
		echo "lef_compare passed a moved pin"; exit 1; \
	else \
		echo "lef_compare refused a moved pin, as it must"; \
	fi

lp-checks lp-idle-gates:
	$(MAKE) $(patsubst lp-%,%,$@) $(LP_VARS) $(LP_RTL_VARS)
lp-checks-bad lp-handoff lp-handoff-check lp-handoff-check-bad lp-handoff-compare lp-closing-paths lp-clock-doc:
	$(MAKE) $(patsubst lp-%,%,$@) $(LP_VARS)

# a capture gate left open while the order queue is empty, or open without a request while its
# slot is next to be taken, passes sign-off's testbench; the write-strobe gate check must refuse
# each in the run named, and name the gate
LP_IDLE_BAD_DIR = $(LP_DIR)/idle_gates/bad
LP_IDLE_BAD_CASES = capture_enable:workload:0 capture_slot3:idle_gaps:3
lp_idle_bad_field = $(word $(2),$(subst :, ,$(1)))
lp_idle_bad_case = rm -rf $(LP_IDLE_BAD_DIR)/$(1) && mkdir -p $(LP_IDLE_BAD_DIR)/$(1) && cp -r $(LP_SOURCE)/rtl $(LP_IDLE_BAD_DIR)/$(1) \
	&& patch --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(LP_IDLE_BAD_DIR)/$(1) < tests/cases/idle_gates_$(1).patch \
	&& { $(SIMULATE) +define+GATE_CHECK $(filter-out %/pmp_order_queue.sv,$(LP_SOURCES)) $(LP_IDLE_BAD_DIR)/$(1)/rtl/pmp_order_queue.sv \
		rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
		scripts/entry_gates_check.sv $(LP_BENCH_FILES) --top pacarana_mp_tb +test=$(2) \
		> $(LP_IDLE_BAD_DIR)/$(1)/$(2).log 2>&1 $(call status,$(LP_IDLE_BAD_DIR)/$(1)/$(2).status); } \
	&& if $(JUDGE)/idle_gates.py --dir $(LP_IDLE_BAD_DIR)/$(1) --tests $(2) --entry-gates 224; then \
		echo "idle_gates passed the bad input $(1)"; exit 1; \
	else echo "idle_gates refused the bad input $(1), as it must"; fi \
	&& { grep -qF "clock gate u_order_queue.field[$(3)].u_capture_gate is open" $(LP_IDLE_BAD_DIR)/$(1)/$(2).log \
		|| { echo "idle_gates did not name the capture gate of slot $(3) for $(1)"; exit 1; }; }
.PHONY: lp-idle-gates-bad
lp-idle-gates-bad:
	@$(foreach entry,$(LP_IDLE_BAD_CASES),$(call lp_idle_bad_case,$(call lp_idle_bad_field,$(entry),1),$(call lp_idle_bad_field,$(entry),2),$(call lp_idle_bad_field,$(entry),3)) || exit 1;)

# release 1.6: the lower-power build's netlist laid out again for a turned slot under build/tall,
# with its own floorplan, pins, macro places and trunk (flow/tall_config.mk)
TALL_DIR = build/tall
TALL_CONFIG = signoff/pacarana_mp_tall.toml
TALL_FLOW_DIR = $(TALL_DIR)/flow
TALL_PIN_PLACES = flow/pin_places_tall.tsv
TALL_FLOW_VARS = FLOW_DIR=$(TALL_FLOW_DIR) FLOW_NETLIST=$(LP_SYNTH_DIR)/pacarana_mp.v FLOW_CONFIG=flow/tall_config.mk \
	FLOW_FUNC_SDC=$(LP_SDC) FLOW_CHECK_ARGS="--spare-prefix $(SPARE_PREFIX) --pin-order $(TALL_PIN_PLACES)"
TALL_RESULTS = $(TALL_FLOW_DIR)/results/asap7/pacarana_mp/base
TALL_PLACED_DEF = $(TALL_FLOW_DIR)/pacarana_mp_placed.def

.PHONY: tall-pin-places tall-place tall-cts tall-route tall-final tall-image tall-image-routed tall-early tall-signoff-run

# the build's pin table turned with the block; make signoff compares it with the committed one
tall-pin-places:
	mkdir -p $(TALL_DIR)
	python3 scripts/turn_pins.py --table flow/pin_places.tsv --spread south --spread north --output $(TALL_DIR)/pin_places_tall.tsv

tall-place tall-cts tall-route tall-final: lp-synth
	$(MAKE) --no-print-directory $(patsubst tall-%,flow-%,$@) $(TALL_FLOW_VARS)

tall-image tall-image-routed:
	$(MAKE) --no-print-directory $(patsubst tall-%,flow-%,$@) $(TALL_FLOW_VARS)

tall-early: tall-place
	signoff run $(TALL_CONFIG) --early $(TALL_PLACED_DEF) --out build/signoff_tall_early

tall-signoff-run:
	signoff run $(TALL_CONFIG) --out build/signoff_tall $(SIGNOFF_ARGS)

tall-flow-check:
	$(MAKE) --no-print-directory flow-check $(TALL_FLOW_VARS)

# a turned macro, a pin on the wrong edge, a pin on the wrong layer and two swapped pins must
# each be refused, as must the flipped macro of the build's check
TALL_FLOW_BAD_CASES = turned_macro pin_wrong_edge pin_wrong_layer
tall-flow-check-bad:
	$(MAKE) --no-print-directory flow-check-bad $(TALL_FLOW_VARS)
	python3 tests/cases/swapped_pins.py $(TALL_PLACED_DEF) $(TALL_PIN_PLACES) $(TALL_FLOW_DIR)/swapped_pins.def
	@for case in $(TALL_FLOW_BAD_CASES); do \
		python3 tests/cases/$$case.py $(TALL_PLACED_DEF) $(TALL_FLOW_DIR)/$$case.def || exit 1; \
	done
	@for case in swapped_pins $(TALL_FLOW_BAD_CASES); do \
		if python3 scripts/check_floorplan.py --def $(TALL_FLOW_DIR)/$$case.def --config flow/tall_config.mk \
			--spare-prefix $(SPARE_PREFIX) --pin-order $(TALL_PIN_PLACES) > $(TALL_FLOW_DIR)/$$case.log; then \
			echo "the check passed the bad input $$case"; exit 1; \
		else echo "the check refused the bad input $$case, as it must: $$(grep -m1 FAIL $(TALL_FLOW_DIR)/$$case.log)"; fi; \
	done

# the placed netlist against the RTL, as the build's
tall-equivalence-placed: lp-synth
	$(MAKE) --no-print-directory equivalence-placed SYNTH_DIR=$(LP_SYNTH_DIR) SYNTH_SOURCES="$(LP_SOURCES)" \
		EQCHECK_DIR=$(EQCHECK_DIR)/tall EQCHECK_NETLIST=$(LP_SYNTH_DIR)/pacarana_mp.v EQCHECK_STAGES=$(LP_SYNTH_DIR)/stages \
		EQCHECK_PLACED_NETLIST=$(TALL_FLOW_DIR)/pacarana_mp_placed.v

# the routed netlist as handed off against the build's synthesized netlist, register by register, for the
# derivative and for the build; the bad input takes one flop's D from another flop
TALL_HANDOFF_NETLIST = $(TALL_DIR)/handoff/pacarana_mp.v
LP_HANDOFF_NETLIST = $(LP_DIR)/handoff/pacarana_mp.v
LAYOUT_EQUIVALENCE_GOLDEN = EQCHECK_LAYOUT_GOLDEN=$(LP_SYNTH_DIR)/pacarana_mp.v
.PHONY: tall-equivalence-layout tall-equivalence-layout-bad lp-equivalence-layout lp-equivalence-layout-bad
tall-equivalence-layout:
	$(MAKE) --no-print-directory equivalence-layout $(LAYOUT_EQUIVALENCE_GOLDEN) EQCHECK_LAYOUT_NETLIST=$(TALL_HANDOFF_NETLIST) \
		EQCHECK_LAYOUT_DIR=$(EQUIVALENCE_DIR)/tall/layout

tall-equivalence-layout-bad:
	mkdir -p $(EQUIVALENCE_DIR)/tall
	python3 tests/cases/changed_register.py $(TALL_HANDOFF_NETLIST) $(EQUIVALENCE_DIR)/tall/changed_register.v
	$(MAKE) --no-print-directory equivalence-layout-refused $(LAYOUT_EQUIVALENCE_GOLDEN) \
		EQCHECK_LAYOUT_NETLIST=$(EQUIVALENCE_DIR)/tall/changed_register.v EQCHECK_LAYOUT_DIR=$(EQUIVALENCE_DIR)/tall/layout_bad

lp-equivalence-layout:
	$(MAKE) --no-print-directory equivalence-layout $(LAYOUT_EQUIVALENCE_GOLDEN) EQCHECK_LAYOUT_NETLIST=$(LP_HANDOFF_NETLIST) \
		EQCHECK_LAYOUT_DIR=$(EQUIVALENCE_DIR)/lp/layout

lp-equivalence-layout-bad:
	mkdir -p $(EQUIVALENCE_DIR)/lp
	python3 tests/cases/changed_register.py $(LP_HANDOFF_NETLIST) $(EQUIVALENCE_DIR)/lp/changed_register.v
	$(MAKE) --no-print-directory equivalence-layout-refused $(LAYOUT_EQUIVALENCE_GOLDEN) \
		EQCHECK_LAYOUT_NETLIST=$(EQUIVALENCE_DIR)/lp/changed_register.v EQCHECK_LAYOUT_DIR=$(EQUIVALENCE_DIR)/lp/layout_bad

# more draws of sign-off's drc on the layouts new since release 1.5, each in its own folder, and
# the windows that the configured draw and these judged together; outside make signoff, since each
# draw takes about seven minutes
DRC_SEEDS = 1 2 3 4
DRC_WINDOWS = $${PYTHON_EXE:-python3} scripts/drc_windows.py
.PHONY: lp-drc-draws tall-drc-draws
lp-drc-draws tall-drc-draws:
	status=0; config=$(if $(filter lp-%,$@),$(LP_CONFIG),$(TALL_CONFIG)); name=$(patsubst %-drc-draws,%,$@); \
	signoff run $$config --only drc --out build/drc_$${name}_configured || status=1; \
	for seed in $(DRC_SEEDS); do \
		signoff run $$config --only drc --seed $$seed --out build/drc_$${name}_seed$$seed || status=1; \
	done; \
	$(DRC_WINDOWS) build/drc_$${name}_configured $(foreach seed,$(DRC_SEEDS),build/drc_$${name}_seed$(seed)) || status=1; \
	exit $$status

# the views, tables and own checks of the derivative take its layout, and the build's copy
# where they simulate the RTL; each writes into its own folder under build/tall
TALL_REPORTS = $(TALL_FLOW_DIR)/reports/asap7/pacarana_mp/base
TALL_VARS = $(TALL_FLOW_VARS) CHECKS_DIR=$(TALL_DIR)/checks CHECKS_LAYOUT=$(TALL_RESULTS)/6_final.def CHECKS_SPEF=$(TALL_RESULTS)/6_final.spef \
	CHECKS_BENCH="$(LP_BENCH_FILES)" CHECKS_CHAINS=$(TALL_REPORTS)/scan_chains.txt \
	CHECKS_SDC=$(LP_SDC) CHECKS_GATES=270 CHECKS_UTILIZATION_ARGS=--tall \
	IDLE_GATES_DIR=$(TALL_DIR)/idle_gates IDLE_GATES_TESTS="$(METAL_IDLE_GATES_TESTS)" \
	IDLE_GATES_BENCH="scripts/entry_gates_check.sv $(LP_BENCH_FILES)" IDLE_GATES_JUDGE_ARGS="--entry-gates 224" \
	HANDOFF_DIR=$(TALL_DIR)/handoff HANDOFF_CHECK_DIR=$(TALL_DIR)/handoff_check \
	HANDOFF_ODB=$(TALL_RESULTS)/6_final.odb HANDOFF_GDS=$(TALL_RESULTS)/6_final.gds HANDOFF_DEF=$(TALL_RESULTS)/6_final.def \
	REPORTS_LAYOUT=$(TALL_RESULTS)/6_final.odb REPORTS_DEF=$(TALL_RESULTS)/6_final.def REPORTS_SPEF_DIR=build/signoff_tall/parasitics \
	CLOCK_DOC_DIR=$(TALL_DIR)/clock_doc CLOSING_PATHS_DIR=$(TALL_DIR)/closing_paths CLOCK_DOC_RUN=$(TALL_RUN) \
	SPARE_TABLE_DEF=$(TALL_RESULTS)/6_final.def SPARE_TABLE_DIR=$(TALL_DIR)/spare_table
# the run that the committed tables of release 1.6 come from
TALL_RUN ?= signoff-16

.PHONY: tall-tables tall-checks tall-idle-gates tall-checks-bad tall-handoff tall-handoff-check tall-handoff-check-bad \
	tall-handoff-compare tall-closing-paths tall-clock-doc tall-flow-check tall-flow-check-bad tall-equivalence-placed
tall-tables: tall-pin-places
	$(MAKE) handoff handoff-pin-table spare-table clock-doc $(TALL_VARS)

tall-checks tall-idle-gates:
	$(MAKE) $(patsubst tall-%,%,$@) $(TALL_VARS) $(LP_RTL_VARS)
tall-checks-bad tall-handoff tall-handoff-check tall-handoff-check-bad tall-handoff-compare tall-closing-paths tall-clock-doc:
	$(MAKE) $(patsubst tall-%,%,$@) $(TALL_VARS)

# release 1.0 from its frozen sources, judged by its own configuration, is the ECO's start;
# release 1.1 is the ECO on it, and release 1.2 the metal-only change on release 1.1, each with
# its views and tables, its whole sign-off and the own checks on its layout; the 1 GHz grade is
# built from synthesis beside them. Sign-off runs take turns, since each renews its rows of
# runs/signoff.csv under --record, and all run to the end so that every miss is reported
SIGNOFF_BUILT = $(SYNTH_DIR) $(FLOW_DIR) $(EQUIVALENCE_DIR) $(CHECKS_DIR) $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR) $(CLOCK_DOC_DIR) $(CLOSING_PATHS_DIR) \
	$(ECO_DIR) $(METAL_DIR) $(GHZ_DIR) $(LP_DIR) $(TALL_DIR)
SIGNOFF_AFTER = eco-checks checks-bad eco-idle-gates idle-gates-bad eco-handoff-check eco-handoff-check-bad eco-handoff-compare \
	clock-doc-bad eco-closing-paths closing-paths-bad \
	metal-checks metal-checks-bad metal-idle-gates metal-handoff-check metal-handoff-check-bad metal-handoff-compare metal-lef-compare \
	metal-closing-paths \
	ghz-checks ghz-checks-bad ghz-idle-gates ghz-handoff-check ghz-handoff-check-bad ghz-handoff-compare ghz-flow-check ghz-flow-check-bad \
	lp-checks lp-checks-bad lp-idle-gates lp-idle-gates-bad lp-handoff-check lp-handoff-check-bad lp-handoff-compare lp-lef-compare \
	lp-flow-check lp-flow-check-bad \
	tall-checks tall-checks-bad tall-idle-gates tall-handoff-check tall-handoff-check-bad tall-handoff-compare tall-flow-check tall-flow-check-bad \
	mutant-cases mutant-cases-bad bench-checks eco-bench-checks metal-bench-checks
signoff:
	rm -rf $(SIGNOFF_BUILT)
	mkdir -p $(ECO_DIR) $(METAL_DIR) $(GHZ_DIR) $(LP_DIR) $(TALL_DIR)
	{ $(MAKE) ghz-place ghz-final ghz-tables; echo $$? > $(GHZ_DIR)/built.status; } & grade=$$!; \
	{ $(MAKE) lp-place lp-final lp-tables; echo $$? > $(LP_DIR)/built.status; \
		$(MAKE) tall-place tall-final tall-tables; echo $$? > $(TALL_DIR)/built.status; } & lower=$$!; \
	status=0; $(MAKE) synth flow-final handoff handoff-pin-table clock-doc || status=1; \
	{ $(MAKE) signoff-run; echo $$? > $(ECO_DIR)/start_signoff.status; } & start=$$!; \
	$(MAKE) eco-final eco-tables || status=1; wait $$start; \
	[ "$$(cat $(ECO_DIR)/start_signoff.status)" = 0 ] || status=1; \
	{ $(MAKE) eco-signoff-run; echo $$? > $(ECO_DIR)/signoff.status; } & eco=$$!; \
	$(MAKE) metal-final metal-tables pin-places || status=1; wait $$eco; \
	[ "$$(cat $(ECO_DIR)/signoff.status)" = 0 ] || status=1; \
	$(MAKE) metal-signoff-run || status=1; \
	wait $$grade; [ "$$(cat $(GHZ_DIR)/built.status)" = 0 ] || status=1; \
	wait $$lower; [ "$$(cat $(LP_DIR)/built.status)" = 0 ] || status=1; \
	[ "$$(cat $(TALL_DIR)/built.status)" = 0 ] || status=1; \
	{ $(MAKE) ghz-signoff-run; echo $$? > $(GHZ_DIR)/signoff.status; \
		$(MAKE) lp-signoff-run; echo $$? > $(LP_DIR)/signoff.status; } & grade=$$!; \
	{ $(MAKE) tall-signoff-run; echo $$? > $(TALL_DIR)/signoff.status; } & tall=$$!; \
	$(MAKE) -k $(SIGNOFF_AFTER) BENCH_LOGS=build/signoff ECO_BENCH_LOGS=build/signoff_eco METAL_BENCH_LOGS=build/signoff_metal || status=1; wait $$grade; wait $$tall; \
	[ "$$(cat $(GHZ_DIR)/signoff.status)" = 0 ] || status=1; \
	[ "$$(cat $(LP_DIR)/signoff.status)" = 0 ] || status=1; \
	[ "$$(cat $(TALL_DIR)/signoff.status)" = 0 ] || status=1; \
	$(MAKE) -k ghz-closing-paths lp-closing-paths tall-closing-paths lp-equivalence-release12-flops lp-equivalence-release12-flops-bad \
		lp-equivalence-layout lp-equivalence-layout-bad tall-equivalence-layout tall-equivalence-layout-bad \
		ghz-bench-checks lp-bench-checks tall-bench-checks GHZ_BENCH_LOGS=build/signoff_ghz LP_BENCH_LOGS=build/signoff_lp \
		|| status=1; exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv, and --release applies the release bars
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff $(SIGNOFF_ARGS)

# the README's picture, from the final layout once it exists, else from placement
README_PICTURE_DEF = $(firstword $(wildcard $(FLOW_RESULTS)/6_final.def) $(FLOW_PLACED_DEF))
README_PICTURE ?= doc/images/pacarana_mp.png
doc-picture:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(README_PICTURE_DEF)) IMAGE_FILE=$(CURDIR)/$(README_PICTURE) IMAGE_RESOLUTION=0.3 IMAGE_SIGNAL_NETS=false \
		openroad -no_splash -exit flow/image.tcl > build/doc_picture.log 2>&1 || { tail -n 20 build/doc_picture.log; exit 1; }

# the grade's picture beside release 1.2's
.PHONY: ghz-picture
ghz-picture:
	$(MAKE) doc-picture README_PICTURE_DEF=$(GHZ_RESULTS)/6_final.def README_PICTURE=doc/images/pacarana_mp_1ghz.png

# the lower-power build's picture
.PHONY: lp-picture
lp-picture:
	$(MAKE) doc-picture README_PICTURE_DEF=$(LP_RESULTS)/6_final.def README_PICTURE=doc/images/pacarana_mp_lp.png

# the picture of the derivative for a turned slot
.PHONY: tall-picture
tall-picture:
	$(MAKE) doc-picture README_PICTURE_DEF=$(TALL_RESULTS)/6_final.def README_PICTURE=doc/images/pacarana_mp_tall.png

# survivor tables of a run record: the configured draw from make signoff's folders under
# MUTANT_TABLE_SIGNOFF, and seeds 2, 3 and 4 from MUTANT_TABLE_SEEDS/<configuration>_s<seed>
MUTANT_TABLE_SIGNOFF ?= build
MUTANT_TABLE_SEEDS ?= build/mutant_seeds
MUTANT_TABLE_OUTPUT ?= build/mutant_tables.inc
MUTANT_TABLE_ANSWERS ?= runs/bench-10.answers.tsv
MUTANT_TABLE_CONFIGS = pacarana_mp:signoff:1.0 pacarana_mp_eco:signoff_eco:1.1 pacarana_mp_metal:signoff_metal:1.2 \
	pacarana_mp_1ghz:signoff_ghz:1.3 pacarana_mp_lp:signoff_lp:1.7 pacarana_mp_tall:signoff_tall:1.6
mutant_table_field = $(word $(2),$(subst :, ,$(1)))
.PHONY: mutant-tables
mutant-tables:
	python3 scripts/mutant_tables.py --answers $(MUTANT_TABLE_ANSWERS) --output $(MUTANT_TABLE_OUTPUT) \
		--command "make mutant-tables MUTANT_TABLE_SIGNOFF=$(MUTANT_TABLE_SIGNOFF) MUTANT_TABLE_SEEDS=$(MUTANT_TABLE_SEEDS) MUTANT_TABLE_OUTPUT=$(MUTANT_TABLE_OUTPUT)" \
		$(foreach config,$(MUTANT_TABLE_CONFIGS),--draw "release $(call mutant_table_field,$(config),3), configured draw=$(MUTANT_TABLE_SIGNOFF)/$(call mutant_table_field,$(config),2)/mutants/mutants.csv" \
			$(foreach seed,2 3 4,--draw "release $(call mutant_table_field,$(config),3), seed $(seed)=$(MUTANT_TABLE_SEEDS)/$(call mutant_table_field,$(config),1)_s$(seed)/mutants/mutants.csv"))
