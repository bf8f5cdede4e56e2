METAL_DIR ?= build/metal

# release 1.2: the metal-only change on release 1.1's routed layout, run by the same tools
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_PATCH_DIR = $(METAL_DIR)/patch
METAL_VARIANT ?= metal
METAL_RESULTS = $(FLOW_DIR)/results/asap7/pacarana_mp/$(METAL_VARIANT)
METAL_REPORTS = $(FLOW_DIR)/reports/asap7/pacarana_mp/$(METAL_VARIANT)
METAL_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("metal/design.json"))["files"]))')
METAL_SPARE_TYPES = INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
	AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
METAL_SPARE_LIBS = $(call ASAP7_LIBS,RVT)
METAL_FUNCTION_LIBS = $(foreach vt,RVT LVT SLVT,$(call ASAP7_LIBS,$(vt)))
METAL_CHAINS = $(METAL_REPORTS)/scan_chains.txt
METAL_PATCH_SCRIPT = python3 scripts/metal_patch.py
METAL_ASSIGN_SCRIPT = python3 scripts/metal_assign.py

METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/metal_config.mk WORK_HOME=$(abspath $(FLOW_DIR)) FLOW_VARIANT=$(METAL_VARIANT) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_THREADS) METAL_EDITS=$(abspath $(METAL_PATCH_DIR))/edits.tsv METAL_THROUGH=$(abspath $(METAL_PATCH_DIR))/through.txt

# the change on release 1.1's final database, then the stock flow's report and GDS
METAL_STAGE = FLOW_ORFS='$(METAL_ORFS)' FLOW_THREADS=$(FLOW_THREADS) tools/flow_stages.sh $(METAL_RESULTS) flow/metal_config.mk
METAL_STAGES = \
	metal_patch:6_1_fill.odb:run,RUN_SCRIPT=$(CURDIR)/flow/metal_patch.tcl,RUN_LOG_NAME_STEM=5_metal_patch:$(ECO_RESULTS)/6_final.odb,$(METAL_PATCH_DIR)/edits.tsv,$(METAL_PATCH_DIR)/through.txt,flow/metal_patch.tcl,flow/eco_route.tcl:METAL_START_ODB,METAL_START_SDC,METAL_HOLD_MARGIN,METAL_HOLD_ROUNDS,METAL_HOLD_STEP,METAL_HOLD_CHAIN,METAL_HOLD_BUFFERS \
	6_report:6_final.def:do-6_final.sdc,do-6_report:: \
	gds:6_final.gds:do-gds::GDS_ALLOW_EMPTY

.PHONY: metal-synth metal-edits metal-final metal-layout metal-equivalence

# the netlist of record of release 1.2, synthesized from the patched copy as 1.0's was
metal-synth: metal-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_SOURCES="$(METAL_SOURCES)"

$(METAL_PATCH_DIR)/start.v: $(ECO_RESULTS)/6_final.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	LAYOUT=$(abspath $<) NETLIST=$(abspath $@) laypnr -threads 4 -exit scripts/write_netlist.tcl > $(@D)/start.log 2>&1 \
		|| { tail -n 20 $(@D)/start.log; rm -f $@; exit 1; }

# the patch as logic: gates on the signals that the new register holds, cuts found by
# simulation, and the cones that only the new netlist has
$(METAL_PATCH_DIR)/patch.v: $(METAL_SYNTH_DIR)/pacarana_mp.v $(METAL_PATCH_DIR)/start.v scripts/metal_patch.py scripts/eco_patch.py
	$(METAL_PATCH_SCRIPT) derive --layout $(METAL_PATCH_DIR)/start.v --new $(METAL_SYNTH_DIR)/pacarana_mp.v \
		--lef $(ECO_LEFS) --liberty $(METAL_FUNCTION_LIBS) --spare-types $(METAL_SPARE_TYPES) --work $(METAL_PATCH_DIR)

# the patch mapped onto the spare cells' types alone
$(METAL_PATCH_DIR)/patch_mapped.v: $(METAL_PATCH_DIR)/patch.v
	gatesyn --top metal_patch $(addprefix --lib ,$(METAL_SPARE_LIBS)) \
		$(addprefix --dont-use ,$(shell cat $(METAL_PATCH_DIR)/dont_use.txt)) -o $@ $< > $(METAL_PATCH_DIR)/patch_synth.log 2>&1 \
		|| { tail -n 20 $(METAL_PATCH_DIR)/patch_synth.log; rm -f $@; exit 1; }

# each cell of the patch on the nearest free spare of its type, and the flop on a leaf of
# the configuration clock gate and on the chain of the register beside it
$(METAL_PATCH_DIR)/edits.tsv: $(METAL_PATCH_DIR)/patch_mapped.v $(ECO_RESULTS)/6_final.def $(FLOW_REPORTS)/scan_chains.txt scripts/metal_assign.py
	mkdir -p $(METAL_REPORTS)
	$(METAL_ASSIGN_SCRIPT) assign --layout $(METAL_PATCH_DIR)/start.v --def $(ECO_RESULTS)/6_final.def --lef $(ECO_LEFS) \
		--chains $(FLOW_REPORTS)/scan_chains.txt --chains-out $(METAL_CHAINS) --spare-prefix $(SPARE_PREFIX) \
		--spare-flop SDFHx1_ASAP7_75t_R --tie-cell TIELOx1_ASAP7_75t_R --clock-gate u_gate_cfg.u_icg \
		--flop-anchor u_regs.predict_enable --frozen $(METAL_DIR)/frozen.toml --frozen-start $(ECO_RESULTS)/6_final.def \
		--edits $@ --report $(METAL_PATCH_DIR)/assign.txt --work $(METAL_PATCH_DIR)

# the patched layout's netlist against the netlist of record, by simulation and by the solver
$(METAL_PATCH_DIR)/verify.txt: $(METAL_PATCH_DIR)/edits.tsv scripts/metal_assign.py
	command -v z3 > /dev/null || { apt-get update -qq && apt-get install -y -qq z3 > /dev/null; }
	$(METAL_ASSIGN_SCRIPT) verify --layout $(METAL_PATCH_DIR)/start.v --new $(METAL_SYNTH_DIR)/pacarana_mp.v --edits $< \
		--lef $(ECO_LEFS) --liberty $(METAL_FUNCTION_LIBS) --report $@.new --work $(METAL_PATCH_DIR)
	mv $@.new $@

metal-edits: metal-synth
	$(MAKE) --no-print-directory $(METAL_PATCH_DIR)/edits.tsv $(METAL_PATCH_DIR)/verify.txt

# release 1.1's layout first, then the change on it
metal-final: metal-edits
	$(MAKE) --no-print-directory metal-layout

metal-layout:
	$(METAL_STAGE) gds $(METAL_STAGES)

metal-equivalence: metal-synth
	$(MAKE) --no-print-directory eqcheck SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_SOURCES="$(METAL_SOURCES)" \
		EQCHECK_NETLIST=$(METAL_SYNTH_DIR)/pacarana_mp.v EQCHECK_STAGES=$(METAL_SYNTH_DIR)/stages EQCHECK_DIR=$(EQCHECK_DIR)/metal

# the wire length of each net that the change made or rerouted, for the run record
.PHONY: metal-nets
metal-nets:
	START_PINS_LAYOUT=$(abspath $(ECO_RESULTS)/6_final.odb) START_PINS_OUT=$(abspath $(METAL_PATCH_DIR))/start_pins.tsv \
		laypnr -threads 4 -exit scripts/start_pins.tcl > $(METAL_PATCH_DIR)/start_pins.log 2>&1 || { tail -n 20 $(METAL_PATCH_DIR)/start_pins.log; exit 1; }
	METAL_NETS_LAYOUT=$(abspath $(METAL_RESULTS)/6_final.odb) METAL_NETS_START=$(abspath $(METAL_PATCH_DIR))/start_pins.tsv \
		METAL_NETS_OUT=$(abspath $(METAL_PATCH_DIR))/nets.tsv laypnr -threads 4 -exit scripts/metal_nets.tcl > $(METAL_PATCH_DIR)/nets.log 2>&1 \
		|| { tail -n 20 $(METAL_PATCH_DIR)/nets.log; exit 1; }
	tail -n 1 $(METAL_PATCH_DIR)/nets.log

# the slew at SS of each net that the change rerouted, in release 1.1's layout and in this one, for
# the run record; nets.tsv comes from metal-nets
METAL_SLEW_LIBS = $(call checks_libs,SS)
metal_slew_session = METAL_SLEW_LIBS="$(METAL_SLEW_LIBS)" METAL_SLEW_LAYOUT=$(abspath $(1)) METAL_SLEW_SDC=$(CURDIR)/$(CHECKS_SDC) \
	METAL_SLEW_NETS=$(abspath $(METAL_PATCH_DIR))/nets.tsv METAL_SLEW_OUT=$(abspath $(2)) RCX_RULES=$(CHECKS_PLATFORM)/rcx_patterns.rules \
	laypnr -threads 4 -exit scripts/metal_slew.tcl > $(basename $(2)).log 2>&1 || { tail -n 20 $(basename $(2)).log; exit 1; }
.PHONY: metal-slew
metal-slew:
	$(call metal_slew_session,$(ECO_RESULTS)/6_final.odb,$(METAL_PATCH_DIR)/slew_start.tsv)
	$(call metal_slew_session,$(METAL_RESULTS)/6_final.odb,$(METAL_PATCH_DIR)/slew.tsv)
	@join -t "$$(printf '\t')" <(sort $(METAL_PATCH_DIR)/slew_start.tsv) <(sort $(METAL_PATCH_DIR)/slew.tsv) | sort -t "$$(printf '\t')" -k6 -g -r \
		| awk -F '\t' 'BEGIN {print "net\tpins before\tslew before ps\tpins after\tslew after ps\tworst pin after"} {print $$1 "\t" $$2 "\t" $$3 "\t" $$5 "\t" $$6 "\t" $$7}' \
		> $(METAL_PATCH_DIR)/slew_table.tsv
	head -n 6 $(METAL_PATCH_DIR)/slew_table.tsv
