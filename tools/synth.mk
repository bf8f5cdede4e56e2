TRACKER_ENTRIES ?= 64
SYNTH_THREADS ?= 4
SYNTH_VT ?= RVT
SYNTH_DIR ?= build/synth
EQCHECK_DIR ?= build/eqcheck
EQCHECK_NETLIST ?= $(SYNTH_DIR)/pacarana_mp.v
EQCHECK_STAGES ?= $(SYNTH_DIR)/stages
EQCHECK_WALL_S ?= 3600
# functional constraints that synthesis aims at
SYNTH_SDC ?= constraints/func.sdc

SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# slow corner; RVT ahead of any other flavor so that flops and most logic stay RVT
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LIBS = $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(1)_SS_nldm_2*.lib*)
MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(call ASAP7_LIBS,$(vt))) $(MACRO_LIBS)

COMMA := ,
SPACE := $(subst x, ,x)

# a layout may use every flavor
EQCHECK_LIBS = $(foreach vt,RVT LVT SLVT,$(call ASAP7_LIBS,$(vt))) $(MACRO_LIBS)

.PHONY: synth eqcheck eqcheck-placed eqcheck-fault synth-force
synth-force:

synth: $(SYNTH_DIR)/pacarana_mp.v

# rebuild when the settings on the command line change
SYNTH_SETTINGS = TRACKER_ENTRIES=$(TRACKER_ENTRIES) SYNTH_VT=$(SYNTH_VT)
$(SYNTH_DIR)/settings: synth-force
	@mkdir -p $(@D)
	@echo '$(SYNTH_SETTINGS)' | cmp -s - $@ || echo '$(SYNTH_SETTINGS)' > $@

$(SYNTH_DIR)/pacarana_mp.v: tools/synth.tcl tools/synth.mk $(SYNTH_SDC) design.json $(SYNTH_SOURCES) $(SYNTH_DIR)/settings
	rm -rf $@ $(SYNTH_DIR)/stages
	sha256sum $(SYNTH_SOURCES) > $(SYNTH_DIR)/sources.sha256
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SOURCES="$(SYNTH_SOURCES)" SYNTH_SDC=$(SYNTH_SDC) TRACKER_ENTRIES=$(TRACKER_ENTRIES) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	sha256sum --quiet -c $(SYNTH_DIR)/sources.sha256 || { rm -f $@; echo "the RTL changed during synthesis"; exit 1; }
	@grep FLOW-040 $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/threshold.txt

# equivalence of a netlist (synthesized, or placed with scan chains) against the RTL
eqcheck: $(EQCHECK_NETLIST) $(EQCHECK_STAGES)
	rm -rf $(EQCHECK_DIR)/in $(EQCHECK_DIR)/report.json $(EQCHECK_DIR)/eqcheck.log $(EQCHECK_DIR)/status
	mkdir -p $(EQCHECK_DIR)/in
	sha256sum --quiet -c $(SYNTH_DIR)/sources.sha256 || { echo "the RTL changed since synthesis"; exit 1; }
	cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/in/stages
	python3 tools/eqcheck/netlist_copy.py $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v > $(EQCHECK_DIR)/in/removed_ports
	gatesyn ref --top pacarana_mp -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) \
		$(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) \
		$$(sed 's/^/--remove-port /' $(EQCHECK_DIR)/in/removed_ports) \
		--findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_SOURCES) \
		> $(EQCHECK_DIR)/ref.log 2>&1 || { tail -n 40 $(EQCHECK_DIR)/ref.log; exit 1; }
	sed -e "s|@LIBS@|$(subst $(SPACE),$(COMMA)$(SPACE),$(foreach lib,$(EQCHECK_LIBS),'$(realpath $(lib))'))|" \
		-e 's|@WALL_S@|$(EQCHECK_WALL_S)|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
		tools/eqcheck/job.yaml.in > $(EQCHECK_DIR)/job.yaml
	$(if $(EQCHECK_JOB_OPTIONS),echo "$(EQCHECK_JOB_OPTIONS)" >> $(EQCHECK_DIR)/job.yaml)
	work=$$(realpath $(EQCHECK_DIR)) && cd $$work && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
	@tail -n 20 $(EQCHECK_DIR)/eqcheck.out
	@echo "eqcheck exit $$(cat $(EQCHECK_DIR)/status)"
	@test "$$(cat $(EQCHECK_DIR)/status)" = 0

# the netlist after global placement, with scan flops and stitched chains
EQCHECK_PLACED_NETLIST ?= $(FLOW_DIR)/pacarana_mp_placed.v
eqcheck-placed:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eqcheck EQCHECK_NETLIST=$(EQCHECK_PLACED_NETLIST) EQCHECK_DIR=$(EQCHECK_DIR)/placed

# the check must refuse a netlist with one gate changed, by a proof of difference (exit 1)
eqcheck-fault: $(SYNTH_DIR)/pacarana_mp.v $(EQCHECK_STAGES)
	python3 tests/cases/changed_gate.py $(SYNTH_DIR)/pacarana_mp.v $(SYNTH_DIR)/changed_gate.v
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eqcheck EQCHECK_NETLIST=$(SYNTH_DIR)/changed_gate.v EQCHECK_DIR=$(EQCHECK_DIR)/fault
	@test "$$(cat $(EQCHECK_DIR)/fault/status)" = 1 || { echo "the changed netlist was not refused"; exit 1; }
	@echo "the changed netlist was refused"

# one synthesized netlist against another, register by register, each register paired with the one of
# the same RTL name through the two register records and the table of names that a change renamed
NETLISTS_GOLDEN_DIR ?= $(SYNTH_DIR)
NETLISTS_CANDIDATE_DIR ?= $(SYNTH_DIR)
NETLISTS_NAMES ?=
NETLISTS_DIR ?= $(EQCHECK_DIR)/netlists
.PHONY: eqcheck-netlists eqcheck-netlists-refused
eqcheck-netlists: $(NETLISTS_GOLDEN_DIR)/pacarana_mp.v $(NETLISTS_CANDIDATE_DIR)/pacarana_mp.v $(NETLISTS_NAMES)
	rm -rf $(NETLISTS_DIR)
	mkdir -p $(NETLISTS_DIR)/in
	python3 tools/eqcheck/register_map.py $(NETLISTS_GOLDEN_DIR)/stages/ladder.txt $(NETLISTS_CANDIDATE_DIR)/stages/ladder.txt \
		$(NETLISTS_NAMES) $(NETLISTS_GOLDEN_DIR)/pacarana_mp.v $(NETLISTS_DIR)/in/golden.v --map $(NETLISTS_DIR)/register_map.tsv \
		> $(NETLISTS_DIR)/register_map.txt
	@cat $(NETLISTS_DIR)/register_map.txt
	cp $(NETLISTS_CANDIDATE_DIR)/pacarana_mp.v $(NETLISTS_DIR)/in/netlist.v
	sed -e "s|@LIBS@|$(subst $(SPACE),$(COMMA)$(SPACE),$(foreach lib,$(EQCHECK_LIBS),'$(realpath $(lib))'))|" \
		-e 's|@WALL_S@|$(EQCHECK_WALL_S)|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
		tools/eqcheck/netlists.yaml.in > $(NETLISTS_DIR)/job.yaml
	work=$$(realpath $(NETLISTS_DIR)) && cd $$work && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
	@grep -h "Verdict\|diagnosis" $(NETLISTS_DIR)/eqcheck.out | tail -n 8
	@python3 tools/eqcheck/report_summary.py $(NETLISTS_DIR)/report.json > $(NETLISTS_DIR)/summary.txt \
		&& cat $(NETLISTS_DIR)/summary.txt
	@echo "eqcheck exit $$(cat $(NETLISTS_DIR)/status)"
	@test "$$(cat $(NETLISTS_DIR)/status)" = 0

# passes only where the checker proves the two netlists different (exit 1), so that a setup fault or
# an open proof is not taken for a refusal
eqcheck-netlists-refused:
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eqcheck-netlists
	@test "$$(cat $(NETLISTS_DIR)/status 2>/dev/null)" = 1 || { echo "the netlists were not proved different"; exit 1; }
	@echo "the netlists were proved different"

# a layout netlist against the synthesized netlist that it was laid out from, register by register under
# the same names; the copy ties each scan enable pin that scan_en reaches to 0 and takes the lockup latch
# out, on which a scan input would otherwise rest unpaired, and scan_out, which the synthesized netlist
# leaves undriven, leaves both sides
EQCHECK_LAYOUT_GOLDEN ?= $(SYNTH_DIR)/pacarana_mp.v
EQCHECK_LAYOUT_NETLIST ?= $(HANDOFF_DIR)/pacarana_mp.v
EQCHECK_LAYOUT_DIR ?= $(EQCHECK_DIR)/layout
.PHONY: eqcheck-layout eqcheck-layout-refused
eqcheck-layout: $(EQCHECK_LAYOUT_GOLDEN) $(EQCHECK_LAYOUT_NETLIST)
	rm -rf $(EQCHECK_LAYOUT_DIR)
	mkdir -p $(EQCHECK_LAYOUT_DIR)/in
	python3 scripts/layout_netlist_copy.py $(EQCHECK_LAYOUT_GOLDEN) $(EQCHECK_LAYOUT_DIR)/in/golden.v --scan-output scan_out --ports-only
	python3 scripts/layout_netlist_copy.py $(EQCHECK_LAYOUT_NETLIST) $(EQCHECK_LAYOUT_DIR)/in/netlist.v --scan-output scan_out \
		> $(EQCHECK_LAYOUT_DIR)/copy.txt
	@cat $(EQCHECK_LAYOUT_DIR)/copy.txt
	sed -e "s|@LIBS@|$(subst $(SPACE),$(COMMA)$(SPACE),$(foreach lib,$(EQCHECK_LIBS),'$(realpath $(lib))'))|" \
		-e 's|@WALL_S@|$(EQCHECK_WALL_S)|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
		tools/eqcheck/netlists.yaml.in > $(EQCHECK_LAYOUT_DIR)/job.yaml
	work=$$(realpath $(EQCHECK_LAYOUT_DIR)) && cd $$work && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
	@grep -h "Verdict\|diagnosis" $(EQCHECK_LAYOUT_DIR)/eqcheck.out | tail -n 8
	@python3 tools/eqcheck/report_summary.py $(EQCHECK_LAYOUT_DIR)/report.json > $(EQCHECK_LAYOUT_DIR)/summary.txt \
		&& cat $(EQCHECK_LAYOUT_DIR)/summary.txt
	@echo "eqcheck exit $$(cat $(EQCHECK_LAYOUT_DIR)/status)"
	@test "$$(cat $(EQCHECK_LAYOUT_DIR)/status)" = 0

# passes only where the checker proves the layout netlist different (exit 1)
eqcheck-layout-refused:
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eqcheck-layout
	@test "$$(cat $(EQCHECK_LAYOUT_DIR)/status 2>/dev/null)" = 1 || { echo "the layout netlist was not proved different"; exit 1; }
	@echo "the layout netlist was proved different"

# tool-neutral names for the project's Makefile
EQUIVALENCE_DIR = $(EQCHECK_DIR)
.PHONY: equivalence equivalence-placed equivalence-fault equivalence-netlists equivalence-netlists-refused \
	equivalence-layout equivalence-layout-refused
equivalence: eqcheck
equivalence-placed: eqcheck-placed
equivalence-fault: eqcheck-fault
equivalence-netlists: eqcheck-netlists
equivalence-netlists-refused: eqcheck-netlists-refused
equivalence-layout: eqcheck-layout
equivalence-layout-refused: eqcheck-layout-refused
