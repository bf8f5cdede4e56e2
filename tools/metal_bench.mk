# release 1.2's train_hold run, in Poppy: it must pass on the 1.2 RTL and fail with a
# testbench mismatch on release 1.1's RTL, so that the run is seen to cover the change
METAL_BENCH_DIR ?= build/metal_bench_unpatched
METAL_BENCH_TESTS = train_hold
METAL_BENCH_THREADS ?= 4
METAL_BENCH_TIMEOUT ?= 600

METAL_BENCH_SIMULATE = timeout $(METAL_BENCH_TIMEOUT) poppy sim --threads $(METAL_BENCH_THREADS)
METAL_BENCH_PATCHED_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("metal/design.json"))["files"]))')
METAL_BENCH_OLD_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
METAL_BENCH_MODELS = rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv
METAL_BENCH_TB = $(METAL_SOURCE)/tb/pmp_ref_model.sv $(METAL_SOURCE)/tb/pacarana_mp_tb.sv

# arguments: RTL files, test, log
metal_bench_run = $(METAL_BENCH_SIMULATE) $(1) $(METAL_BENCH_MODELS) $(METAL_BENCH_TB) --top pacarana_mp_tb +test=$(2) > $(3) 2>&1

.PHONY: metal-bench-unpatched metal-bench-unpatched-bad

# both copies are built first: the 1.2 testbench runs on release 1.1's RTL in build/eco/src,
# and a crash or a compile error there leaves no BENCH FAIL line, which fails the target
metal-bench-unpatched: metal-source eco-source
	rm -rf $(METAL_BENCH_DIR)
	mkdir -p $(METAL_BENCH_DIR)/1.2 $(METAL_BENCH_DIR)/1.1
	@status=0; \
	for test in $(METAL_BENCH_TESTS); do \
		$(call metal_bench_run,$(METAL_BENCH_PATCHED_RTL),$$test,$(METAL_BENCH_DIR)/1.2/$$test.log); \
		if grep -q '^BENCH PASS' $(METAL_BENCH_DIR)/1.2/$$test.log && ! grep -q '^BENCH FAIL' $(METAL_BENCH_DIR)/1.2/$$test.log; then \
			echo "$$test passes on the 1.2 RTL"; \
		else \
			echo "$$test does not pass on the 1.2 RTL (see $(METAL_BENCH_DIR)/1.2/$$test.log)"; status=1; \
		fi; \
		$(call metal_bench_run,$(METAL_BENCH_OLD_RTL),$$test,$(METAL_BENCH_DIR)/1.1/$$test.log); \
		failure=$$(grep -m 1 '^BENCH FAIL cycle' $(METAL_BENCH_DIR)/1.1/$$test.log); \
		if [ -n "$$failure" ]; then \
			echo "$$test fails on the 1.1 RTL, as it must: $$failure"; \
		else \
			echo "$$test shows no mismatch on the 1.1 RTL (see $(METAL_BENCH_DIR)/1.1/$$test.log)"; status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "metal-bench-unpatched passed"; else echo "metal-bench-unpatched failed"; fi; \
	exit $$status

# the 1.2 RTL given as release 1.1's must be refused, by the old RTL's check and not by an
# error of the inner call; METAL_BENCH_MAKEFILES names the makefiles for that call where this
# file is read with -f rather than included
METAL_BENCH_MAKEFILES ?=
metal-bench-unpatched-bad: metal-source eco-source
	@output=$$($(MAKE) --no-print-directory $(METAL_BENCH_MAKEFILES) metal-bench-unpatched \
		METAL_BENCH_DIR=$(METAL_BENCH_DIR)_bad METAL_BENCH_OLD_RTL="$(METAL_BENCH_PATCHED_RTL)" 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then \
		echo "metal-bench-unpatched passed a bad input"; exit 1; \
	elif ! echo "$$output" | grep -q 'shows no mismatch on the 1.1 RTL'; then \
		echo "metal-bench-unpatched failed, but not on its bad input"; exit 1; \
	else \
		echo "metal-bench-unpatched refused its bad input, as it must"; \
	fi
