# release 1.1's runs for the counts, in Poppy: each must pass on the patched RTL and fail
# with a testbench mismatch on the frozen 1.0 RTL, so that the runs are seen to cover the change
ECO_BENCH_DIR ?= build/eco_bench_unpatched
ECO_BENCH_TESTS = count_saturation count_aliases
ECO_BENCH_THREADS ?= 4
ECO_BENCH_TIMEOUT ?= 600

ECO_BENCH_SIMULATE = timeout $(ECO_BENCH_TIMEOUT) poppy sim --threads $(ECO_BENCH_THREADS)
ECO_BENCH_PATCHED_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_BENCH_FROZEN_RTL ?= $(SYNTH_SOURCES)
ECO_BENCH_MODELS = rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv
ECO_BENCH_TB = $(ECO_SOURCE)/tb/pmp_ref_model.sv $(ECO_SOURCE)/tb/pacarana_mp_tb.sv

# arguments: RTL files, test, log
eco_bench_run = $(ECO_BENCH_SIMULATE) $(1) $(ECO_BENCH_MODELS) $(ECO_BENCH_TB) --top pacarana_mp_tb +test=$(2) > $(3) 2>&1

.PHONY: eco-bench-unpatched eco-bench-unpatched-bad

# a crash or a compile error on the 1.0 RTL leaves no BENCH FAIL line, and fails the target
eco-bench-unpatched: eco-source
	rm -rf $(ECO_BENCH_DIR)
	mkdir -p $(ECO_BENCH_DIR)/1.1 $(ECO_BENCH_DIR)/1.0
	@status=0; \
	for test in $(ECO_BENCH_TESTS); do \
		$(call eco_bench_run,$(ECO_BENCH_PATCHED_RTL),$$test,$(ECO_BENCH_DIR)/1.1/$$test.log); \
		if grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/1.1/$$test.log && ! grep -q '^BENCH FAIL' $(ECO_BENCH_DIR)/1.1/$$test.log; then \
			echo "$$test passes on the 1.1 RTL"; \
		else \
			echo "$$test does not pass on the 1.1 RTL (see $(ECO_BENCH_DIR)/1.1/$$test.log)"; status=1; \
		fi; \
		$(call eco_bench_run,$(ECO_BENCH_FROZEN_RTL),$$test,$(ECO_BENCH_DIR)/1.0/$$test.log); \
		failure=$$(grep -m 1 '^BENCH FAIL cycle' $(ECO_BENCH_DIR)/1.0/$$test.log); \
		if [ -n "$$failure" ]; then \
			echo "$$test fails on the 1.0 RTL, as it must: $$failure"; \
		else \
			echo "$$test shows no mismatch on the 1.0 RTL (see $(ECO_BENCH_DIR)/1.0/$$test.log)"; status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco-bench-unpatched passed"; else echo "eco-bench-unpatched failed"; fi; \
	exit $$status

# the patched RTL given as the frozen one must be refused
eco-bench-unpatched-bad: eco-source
	@if $(MAKE) --no-print-directory eco-bench-unpatched ECO_BENCH_DIR=$(ECO_BENCH_DIR)_bad ECO_BENCH_FROZEN_RTL="$(ECO_BENCH_PATCHED_RTL)"; then \
		echo "eco-bench-unpatched passed a bad input"; exit 1; \
	else \
		echo "eco-bench-unpatched refused its bad input, as it must"; \
	fi
