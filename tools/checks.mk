# the project's own checks on the RTL and the final layout; each prints FIGURE lines and PASS or FAIL
include flow/spare_cells.mk

CHECKS_DIR ?= build/checks
CHECKS_LAYOUT ?= $(FLOW_RESULTS)/6_final.def
CHECKS_CLOCK_LAYOUT ?= $(CHECKS_LAYOUT)
CHECKS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CHECKS_NETLIST ?= $(CHECKS_DIR)/layout/pacarana_mp.v
CHECKS_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
CHECKS_WORKLOAD_LOG ?= $(CHECKS_DIR)/workload/rtl.log
CHECKS_SPARE_PREFIX ?= $(SPARE_PREFIX)
CHECKS_TIMEOUT ?= 1800
CHECKS_THREADS ?= 4
# the functional constraints, the core_clk period and the bench's plusargs of the release checked
CHECKS_SDC ?= constraints/func.sdc
CHECKS_PERIOD_PS ?= 1250
CHECKS_PLUSARGS ?=

CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECKS_MODELS = $(CHECKS_PLATFORM)/verilog/stdcell
CHECKS_LEFS = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECKS_PLATFORM)/lef/fakeregfile_128x64.lef $(CHECKS_PLATFORM)/lef/fakeregfile_64x64.lef
CHECKS_SRAM_LIBS = $(CHECKS_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(CHECKS_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
checks_libs = $(wildcard $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))) \
	$(CHECKS_SRAM_LIBS)

CHECKS_RTL = $(SYNTH_SOURCES) rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv
CHECKS_BENCH ?= tb/pmp_ref_model.sv tb/pacarana_mp_tb.sv
CHECKS_CELLS = $(wildcard $(CHECKS_MODELS)/asap7sc7p5t_*_RVT_*.v) $(CHECKS_MODELS)/empty.v \
	$(CHECKS_DIR)/cells/asap7_cells_LVT.v $(CHECKS_DIR)/cells/asap7_cells_SLVT.v \
	rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv
# 15 regional gates and two in front of each of the 13 SRAM macros
CHECKS_GATES = 41

SIMULATE = timeout $(CHECKS_TIMEOUT) poppy sim --threads $(CHECKS_THREADS)
SIMULATE_NETLIST = $(SIMULATE) -nospecify
LAYOUT_SESSION = timeout $(CHECKS_TIMEOUT) laypnr -threads $(CHECKS_THREADS) -exit
JUDGE = python3 scripts

# a tool's exit status lands beside its log, so that the judge also fails on a crash or a time-out
status = ; echo $$? > $(1)

.PHONY: checks checks-bad checks-scan-bad checks-xcheck checks-scan checks-clock checks-utilization checks-slvt checks-power checks-figures

CHECKS_ALL = checks-xcheck checks-scan checks-clock checks-utilization checks-slvt checks-power checks-figures
checks:
	@failed=""; for check in $(CHECKS_ALL); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

# run-time copies of the kit's cell models
$(CHECKS_DIR)/cells/asap7_cells_LVT.v $(CHECKS_DIR)/cells/asap7_cells_SLVT.v: scripts/cell_models.py
	python3 scripts/cell_models.py $(CHECKS_MODELS) $(CHECKS_DIR)/cells

# netlist written from the layout, with its scan chains
$(CHECKS_DIR)/layout/pacarana_mp.v: $(CHECKS_LAYOUT)
	mkdir -p $(@D)
	LAYOUT=$(abspath $<) LEFS="$(CHECKS_LEFS)" NETLIST=$(abspath $@) $(LAYOUT_SESSION) scripts/write_netlist.tcl > $(@D)/write.log 2>&1 \
		|| { tail -n 20 $(@D)/write.log; rm -f $@; exit 1; }

# sustained workload on the RTL, for its windows and throughput figures
$(CHECKS_DIR)/workload/rtl.log: $(CHECKS_RTL) $(CHECKS_BENCH)
	mkdir -p $(@D)
	$(SIMULATE) $(CHECKS_RTL) $(CHECKS_BENCH) --top pacarana_mp_tb +test=workload $(CHECKS_PLUSARGS) > $@.tmp 2>&1 \
		|| { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

# four-state run after reset, on the RTL and on the netlist
checks-xcheck: $(CHECKS_NETLIST) $(CHECKS_DIR)/cells/asap7_cells_LVT.v
	mkdir -p $(CHECKS_DIR)/xcheck
	$(JUDGE)/gate_binds.py $(CHECKS_DIR)/xcheck/rtl_binds.sv
	$(SIMULATE) $(CHECKS_RTL) scripts/xcheck_tb.sv $(CHECKS_DIR)/xcheck/rtl_binds.sv --top xcheck_tb > $(CHECKS_DIR)/xcheck/rtl.log 2>&1 $(call status,$(CHECKS_DIR)/xcheck/rtl.status)
	$(JUDGE)/xcheck.py --log $(CHECKS_DIR)/xcheck/rtl.log --status $(CHECKS_DIR)/xcheck/rtl.status --gates $(CHECKS_GATES)
	$(JUDGE)/gate_binds.py --netlist $(CHECKS_NETLIST) $(CHECKS_DIR)/xcheck/netlist_binds.sv
	$(SIMULATE_NETLIST) $(CHECKS_NETLIST) $(CHECKS_CELLS) scripts/xcheck_tb.sv $(CHECKS_DIR)/xcheck/netlist_binds.sv --top xcheck_tb > $(CHECKS_DIR)/xcheck/netlist.log 2>&1 \
		$(call status,$(CHECKS_DIR)/xcheck/netlist.status)
	$(JUDGE)/xcheck.py --log $(CHECKS_DIR)/xcheck/netlist.log --status $(CHECKS_DIR)/xcheck/netlist.status \
		--gates $(CHECKS_GATES) --netlist $(CHECKS_NETLIST)

# shift through every chain of the layout's netlist
checks-scan: $(CHECKS_NETLIST) $(CHECKS_DIR)/cells/asap7_cells_LVT.v
	mkdir -p $(CHECKS_DIR)/scan
	$(SIMULATE_NETLIST) $(CHECKS_NETLIST) $(CHECKS_CELLS) scripts/scan_shift_tb.sv --top scan_shift_tb > $(CHECKS_DIR)/scan/sim.log 2>&1 \
		$(call status,$(CHECKS_DIR)/scan/sim.status)
	$(JUDGE)/scan_shift.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) --log $(CHECKS_DIR)/scan/sim.log --status $(CHECKS_DIR)/scan/sim.status \
		--spare-prefix $(CHECKS_SPARE_PREFIX)

# clock tree at each corner, in a session of its own
CHECKS_CORNERS = slow:SS fast:FF typical:TT
corner_name = $(firstword $(subst :, ,$(1)))
clock_session = CLOCK_LAYOUT=$(abspath $(CHECKS_CLOCK_LAYOUT)) CLOCK_CORNER=$(call corner_name,$(1)) \
	CLOCK_REPORT=$(abspath $(CHECKS_DIR))/clock/$(call corner_name,$(1)).txt CLOCK_LIBS="$(call checks_libs,$(lastword $(subst :, ,$(1))))" \
	CLOCK_LEFS="$(CHECKS_LEFS)" CLOCK_SDC=$(CHECKS_SDC) CLOCK_RC=$(CHECKS_PLATFORM)/setRC.tcl CLOCK_SPEF=$(CHECKS_SPEF) \
	$(LAYOUT_SESSION) scripts/clock_report.tcl > $(CHECKS_DIR)/clock/$(call corner_name,$(1)).log 2>&1 \
	$(call status,$(CHECKS_DIR)/clock/$(call corner_name,$(1)).status)
checks-clock:
	mkdir -p $(CHECKS_DIR)/clock
	@$(foreach entry,$(CHECKS_CORNERS),$(call clock_session,$(entry));)
	$(JUDGE)/clock_report.py --report $(foreach entry,$(CHECKS_CORNERS),$(CHECKS_DIR)/clock/$(call corner_name,$(entry)).txt) \
		--status $(foreach entry,$(CHECKS_CORNERS),$(CHECKS_DIR)/clock/$(call corner_name,$(entry)).status)

checks-utilization:
	$(JUDGE)/utilization_aspect.py --def $(CHECKS_LAYOUT) --lef $(CHECKS_LEFS) $(CHECKS_UTILIZATION_ARGS)

checks-slvt:
	$(JUDGE)/slvt_share.py --def $(CHECKS_LAYOUT) --lef $(CHECKS_LEFS)

# workload on the netlist, one run for each window; the activity of each window
# comes from that run's own switching, and the power from the layout at TT
CHECKS_WINDOWS = full idle
checks-power: $(CHECKS_NETLIST) $(CHECKS_DIR)/cells/asap7_cells_LVT.v $(CHECKS_WORKLOAD_LOG)
	mkdir -p $(CHECKS_DIR)/power
	for window in $(CHECKS_WINDOWS); do \
		start=$$(awk -v key=$${window}_start_ns '$$1 == "FIGURE" && $$2 == key {print $$3}' $(CHECKS_WORKLOAD_LOG)); \
		end=$$(awk -v key=$${window}_end_ns '$$1 == "FIGURE" && $$2 == key {print $$3}' $(CHECKS_WORKLOAD_LOG)); \
		if [ -z "$$start" ] || [ -z "$$end" ]; then echo "no $$window window in $(CHECKS_WORKLOAD_LOG)"; echo 1 > $(CHECKS_DIR)/power/$$window.status; continue; fi; \
		from=$$(awk -v ns=$$start 'BEGIN {printf "%d", ns * 1000}'); \
		$(SIMULATE_NETLIST) $(CHECKS_NETLIST) $(CHECKS_CELLS) $(CHECKS_BENCH) scripts/power_window.sv \
			--top pacarana_mp_tb --top power_window +test=workload $(CHECKS_PLUSARGS) +window_end_ns=$$end \
			--activity $(CHECKS_DIR)/power/$$window.saif --activity-from $$from --activity-scope pacarana_mp_tb.dut \
			> $(CHECKS_DIR)/power/$$window.sim.log 2>&1 \
		&& python3 scripts/saif_activity.py $(CHECKS_DIR)/power/$$window.saif pacarana_mp_tb/dut core_clk $(CHECKS_PERIOD_PS) $(CHECKS_DIR)/power/$$window.activity.tcl \
		&& POWER_LAYOUT=$(abspath $(CHECKS_LAYOUT)) POWER_LIBS="$(call checks_libs,TT)" POWER_LEFS="$(CHECKS_LEFS)" \
			POWER_SDC=$(CHECKS_SDC) POWER_RC=$(CHECKS_PLATFORM)/setRC.tcl POWER_SPEF=$(CHECKS_SPEF) \
			POWER_ACTIVITY=$(abspath $(CHECKS_DIR))/power/$$window.activity.tcl \
			$(LAYOUT_SESSION) scripts/power_window.tcl > $(CHECKS_DIR)/power/$$window.power 2>&1; \
		echo $$? > $(CHECKS_DIR)/power/$$window.status; \
	done
	$(JUDGE)/idle_power.py --full $(CHECKS_DIR)/power/full.power --idle $(CHECKS_DIR)/power/idle.power \
		--simulation $(CHECKS_DIR)/power/full.sim.log $(CHECKS_DIR)/power/idle.sim.log \
		--status $(CHECKS_DIR)/power/full.status $(CHECKS_DIR)/power/idle.status

# throughput from the workload, and the power charged to each SRAM from the full-load window
checks-figures: $(CHECKS_WORKLOAD_LOG)
	$(JUDGE)/figures.py --workload-log $(CHECKS_WORKLOAD_LOG) --saif $(CHECKS_DIR)/power/full.saif --lib $(CHECKS_SRAM_LIBS)

# each check must refuse its bad input from tests/cases
refuse = if $(1); then echo "$(2) passed a bad input"; exit 1; else echo "$(2) refused its bad input, as it must"; fi
scan_simulation = $(SIMULATE_NETLIST) $(CHECKS_DIR)/bad/$(1).v $(CHECKS_CELLS) scripts/scan_shift_tb.sv --top scan_shift_tb > $(CHECKS_DIR)/bad/$(1).log 2>&1 \
	$(call status,$(CHECKS_DIR)/bad/$(1).status)
scan_judge = $(JUDGE)/scan_shift.py --netlist $(CHECKS_DIR)/bad/$(1).v --chains $(CHECKS_CHAINS) --log $(CHECKS_DIR)/bad/$(1).log \
	--status $(CHECKS_DIR)/bad/$(1).status --spare-prefix $(CHECKS_SPARE_PREFIX)
# the scan cases with one ordinary flop off its chain must be refused for that flop
scan_refused_off_chain = $(call scan_judge,$(1)) > $(CHECKS_DIR)/bad/$(1).judge; status=$$?; grep -v '^FIGURE' $(CHECKS_DIR)/bad/$(1).judge; \
	if [ $$status -eq 0 ]; then echo "scan_shift passed $(1)"; exit 1; fi; \
	grep -q "^scan_shift: 1 ordinary scan flops of the netlist are on no chain" $(CHECKS_DIR)/bad/$(1).judge \
		|| { echo "scan_shift refused $(1) without naming the flop off its chain"; exit 1; }; \
	echo "scan_shift refused $(1), as it must"

checks-scan-bad: $(CHECKS_NETLIST) $(CHECKS_DIR)/cells/asap7_cells_LVT.v
	mkdir -p $(CHECKS_DIR)/bad
	python3 tests/cases/scan_skipped_flops.py $(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_DIR)/bad/scan.v
	$(call scan_simulation,scan)
	@$(call refuse,$(call scan_judge,scan),scan_shift)
	python3 tests/cases/scan_flop_off_chain.py $(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_DIR)/bad/scan_off_chain.v
	$(call scan_simulation,scan_off_chain)
	@$(call scan_refused_off_chain,scan_off_chain)
	python3 tests/cases/scan_spare_clocked.py $(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_SPARE_PREFIX) $(CHECKS_DIR)/bad/scan_spare_clocked.v
	$(call scan_simulation,scan_spare_clocked)
	@$(call scan_refused_off_chain,scan_spare_clocked)

checks-bad: checks-scan-bad $(CHECKS_NETLIST) $(CHECKS_DIR)/cells/asap7_cells_LVT.v
	mkdir -p $(CHECKS_DIR)/bad
	python3 tests/cases/xcheck_no_table_init.py rtl/pmp_counter_tables.sv $(CHECKS_DIR)/bad/pmp_counter_tables.sv
	$(JUDGE)/gate_binds.py $(CHECKS_DIR)/bad/rtl_binds.sv
	$(SIMULATE) $(filter-out rtl/pmp_counter_tables.sv,$(CHECKS_RTL)) $(CHECKS_DIR)/bad/pmp_counter_tables.sv scripts/xcheck_tb.sv $(CHECKS_DIR)/bad/rtl_binds.sv --top xcheck_tb \
		> $(CHECKS_DIR)/bad/xcheck.log 2>&1 $(call status,$(CHECKS_DIR)/bad/xcheck.status)
	@$(call refuse,$(JUDGE)/xcheck.py --log $(CHECKS_DIR)/bad/xcheck.log --status $(CHECKS_DIR)/bad/xcheck.status --gates $(CHECKS_GATES),xcheck)
	python3 tests/cases/layout_cases.py $(CHECKS_LAYOUT) $(CHECKS_DIR)/bad
	@$(call refuse,$(JUDGE)/utilization_aspect.py --def $(CHECKS_DIR)/bad/square_die.def --lef $(CHECKS_LEFS) $(CHECKS_UTILIZATION_ARGS),utilization_aspect)
	@$(call refuse,$(JUDGE)/slvt_share.py --def $(CHECKS_DIR)/bad/all_slvt.def --lef $(CHECKS_LEFS),slvt_share)
	@$(call refuse,$(JUDGE)/clock_report.py --report tests/cases/clock_no_tree.txt --status tests/cases/zero_status,clock_report)
	@$(call refuse,$(JUDGE)/idle_power.py --full tests/cases/power_full.txt --idle tests/cases/power_idle_busy.txt \
		--simulation tests/cases/power_window.log tests/cases/power_window.log --status tests/cases/zero_status tests/cases/zero_status,idle_power)
	@$(call refuse,$(JUDGE)/figures.py --workload-log tests/cases/workload_cut.log --saif $(CHECKS_DIR)/power/full.saif --lib $(CHECKS_SRAM_LIBS),figures)

# table of the spare modules, from the layout that holds them, for the plan
SPARE_TABLE_DEF ?= build/eco/results/6_final.def
SPARE_TABLE_DIR ?= build/spare_table
SPARE_TABLE_ARGS ?=

.PHONY: spare-table

spare-table:
	mkdir -p $(SPARE_TABLE_DIR)
	python3 scripts/spare_table.py --def $(SPARE_TABLE_DEF) --prefix $(SPARE_PREFIX) $(SPARE_TABLE_ARGS) \
		--command "make spare-table SPARE_TABLE_DEF=$(SPARE_TABLE_DEF)$(if $(SPARE_TABLE_ARGS), SPARE_TABLE_ARGS=$(SPARE_TABLE_ARGS))" --output $(SPARE_TABLE_DIR)/spare_cells.inc

# idle clock gates: the testbench with its gate check, which sees the gates through RTL
# instance names, so it runs here on the RTL and never in sign-off's bench
IDLE_GATES_DIR ?= build/idle_gates
IDLE_GATES_TESTS ?= workload random idle_gaps index_spacing data_first lookup_sweep core_reset ahb_reset buffer_full cancels errors \
	ahb_pipelined ahb_slow landing_write
IDLE_GATES_BENCH ?= $(CHECKS_BENCH)
# runs that the testbench of every release holds, added to the release's own list, which is
# IDLE_GATES_TESTS here and one of the Makefile's lists for a patched copy
IDLE_GATES_COMMON = ahb_reset_ready stray_answer
idle_gates_tests = $(IDLE_GATES_TESTS) $(filter-out $(IDLE_GATES_TESTS),$(IDLE_GATES_COMMON))

# random takes the seed that sign-off gives it
idle_gates_plusargs = +test=$(1) $(if $(filter random,$(1)),+seed=1) $(if $(filter ahb_slow,$(1)),+period_ns=10.0) $(CHECKS_PLUSARGS)
idle_gates_rtl = $(patsubst rtl/%,$(1)/rtl/%,$(CHECKS_RTL))
idle_gates_run = echo "idle gates: $(3) in $(1)"; \
	$(SIMULATE) +define+GATE_CHECK $(2) $(IDLE_GATES_BENCH) --top pacarana_mp_tb $(call idle_gates_plusargs,$(3)) \
	> $(1)/$(3).log 2>&1 $(call status,$(1)/$(3).status)

.PHONY: idle-gates idle-gates-bad

idle-gates:
	rm -rf $(IDLE_GATES_DIR)/rtl
	mkdir -p $(IDLE_GATES_DIR)/rtl
	@$(foreach test,$(idle_gates_tests),$(call idle_gates_run,$(IDLE_GATES_DIR)/rtl,$(CHECKS_RTL),$(test));)
	$(JUDGE)/idle_gates.py --dir $(IDLE_GATES_DIR)/rtl --tests $(idle_gates_tests) --testbench $(lastword $(IDLE_GATES_BENCH)) $(IDLE_GATES_JUDGE_ARGS)

# each case is a mutant that sign-off's bench lets through, applied to a copy of the RTL; the
# judge must refuse its workload run, and the log must name the gate that the case leaves open
IDLE_GATES_BAD = request_enable:u_gate_req read_test_enable:u_counter_tables.u_table_p_bank3.u_read_gate \
	buffer_enable:u_gate_buf buffer_read_enable:u_data_buffer.quarter_sram[0].u_buffer.u_read_gate \
	table_write_enable:u_counter_tables.u_table_c_bank2.u_write_gate payload_read_hold:u_tracker.u_payload.u_read_gate \
	hold_open:u_gate_req count_increment:u_gate_cfg command_open:u_gate_cmd
idle_gates_case = $(firstword $(subst :, ,$(1)))
idle_gates_gate = $(lastword $(subst :, ,$(1)))
idle_gates_copy = $(IDLE_GATES_DIR)/bad/$(call idle_gates_case,$(1))
idle_gates_patch = mkdir -p $(call idle_gates_copy,$(1)) && cp -r rtl $(call idle_gates_copy,$(1)) \
	&& patch --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(call idle_gates_copy,$(1)) \
	< tests/cases/idle_gates_$(call idle_gates_case,$(1)).patch
idle_gates_named = grep -qF "clock gate $(call idle_gates_gate,$(1)) is open" $(call idle_gates_copy,$(1))/workload.log \
	|| { echo "idle_gates $(call idle_gates_case,$(1)) did not fail on $(call idle_gates_gate,$(1))"; exit 1; }
idle-gates-bad:
	rm -rf $(IDLE_GATES_DIR)/bad
	@$(foreach entry,$(IDLE_GATES_BAD),$(call idle_gates_patch,$(entry)) || exit 1;)
	@$(foreach entry,$(IDLE_GATES_BAD),$(call idle_gates_run,$(call idle_gates_copy,$(entry)),$(call idle_gates_rtl,$(call idle_gates_copy,$(entry))),workload);)
	@$(foreach entry,$(IDLE_GATES_BAD),$(call refuse,$(JUDGE)/idle_gates.py --dir $(call idle_gates_copy,$(entry)) --tests workload,idle_gates $(call idle_gates_case,$(entry))); \
		$(call idle_gates_named,$(entry));)
