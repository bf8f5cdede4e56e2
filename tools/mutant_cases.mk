# each mutant of tests/cases/mutants.tsv, applied as a patch to a copy of its release's RTL,
# must fail its run in Poppy, and the run must pass on the unpatched copy; the copies of the
# releases' sources are made under MUTANT_CASES_DIR, apart from those of the other rules;
# registers start at 0 as in sign-off's bench, so that a case fails on a mismatch, not an unknown
MUTANT_CASES_DIR ?= build/mutant_cases
MUTANT_CASES_JOBS ?= 4
MUTANT_CASES_TIMEOUT ?= 900
MUTANT_CASES_SIMULATE = timeout $(MUTANT_CASES_TIMEOUT) poppy sim --threads 1 --x-initial 0 {files} --top {top} {plusargs}
MUTANT_CASES_ROOTS = --root eco=$(MUTANT_CASES_DIR)/trees/eco/src --root metal=$(MUTANT_CASES_DIR)/trees/metal/src \
	--root ghz=$(MUTANT_CASES_DIR)/trees/ghz/src --root lp=$(MUTANT_CASES_DIR)/trees/lp/src

.PHONY: mutant-cases mutant-cases-bad mutant-cases-trees

mutant-cases-trees:
	$(MAKE) --no-print-directory eco-source ECO_DIR=$(MUTANT_CASES_DIR)/trees/eco
	$(MAKE) --no-print-directory metal-source METAL_DIR=$(MUTANT_CASES_DIR)/trees/metal
	$(MAKE) --no-print-directory ghz-source GHZ_DIR=$(MUTANT_CASES_DIR)/trees/ghz
	$(MAKE) --no-print-directory lp-source LP_DIR=$(MUTANT_CASES_DIR)/trees/lp

mutant-cases: mutant-cases-trees
	python3 scripts/mutant_cases.py --out $(MUTANT_CASES_DIR)/runs --jobs $(MUTANT_CASES_JOBS) \
		$(MUTANT_CASES_ROOTS) --simulate "$(MUTANT_CASES_SIMULATE)"

# a table whose patch changes no output must be refused with a case not caught
mutant-cases-bad: mutant-cases-trees
	@output=$$(python3 scripts/mutant_cases.py --table tests/cases/mutants_bad.tsv --out $(MUTANT_CASES_DIR)/bad \
		--jobs $(MUTANT_CASES_JOBS) $(MUTANT_CASES_ROOTS) --simulate "$(MUTANT_CASES_SIMULATE)" 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then \
		echo "mutant-cases passed a bad input"; exit 1; \
	elif ! echo "$$output" | grep -q 'NOT caught, no testbench failure'; then \
		echo "mutant-cases failed, but not on its bad input"; exit 1; \
	else \
		echo "mutant-cases refused its bad input, as it must"; \
	fi
