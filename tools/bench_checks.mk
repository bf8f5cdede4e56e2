# the slow AHB run with its bad input, and the random run's input digest in Poppy against
# sign-off's bench log of the same run, with another seed as the bad input; one set for each
# bench description, after the sign-off run that wrote the log (BENCH_LOGS_*)
BENCH_CHECKS_DIR ?= build/bench_checks
BENCH_LOGS ?= build/signoff_function
ECO_BENCH_LOGS ?= build/signoff_eco_function
METAL_BENCH_LOGS ?= build/signoff_metal_function
GHZ_BENCH_LOGS ?= build/signoff_ghz_function
LP_BENCH_LOGS ?= build/signoff_lp_function
TALL_BENCH_LOGS ?= build/signoff_tall

.PHONY: bench-checks eco-bench-checks metal-bench-checks ghz-bench-checks lp-bench-checks tall-bench-checks

bench-checks:
	status=0; for check in slow slow-bad digest digest-bad; do \
		sh tools/bench_checks.sh $$check design.json $(BENCH_CHECKS_DIR)/base $(BENCH_LOGS) || status=1; done; exit $$status

eco-bench-checks: eco-source
	status=0; for check in slow slow-bad digest digest-bad; do \
		sh tools/bench_checks.sh $$check eco/design.json $(BENCH_CHECKS_DIR)/eco $(ECO_BENCH_LOGS) || status=1; done; exit $$status

metal-bench-checks: metal-source
	status=0; for check in slow slow-bad digest digest-bad; do \
		sh tools/bench_checks.sh $$check metal/design.json $(BENCH_CHECKS_DIR)/metal $(METAL_BENCH_LOGS) || status=1; done; exit $$status

ghz-bench-checks: ghz-source
	status=0; for check in slow slow-bad digest digest-bad; do \
		sh tools/bench_checks.sh $$check ghz/design.json $(BENCH_CHECKS_DIR)/ghz $(GHZ_BENCH_LOGS) || status=1; done; exit $$status

lp-bench-checks: lp-source
	status=0; for check in slow slow-bad digest digest-bad; do \
		sh tools/bench_checks.sh $$check lp/design.json $(BENCH_CHECKS_DIR)/lp $(LP_BENCH_LOGS) || status=1; done; exit $$status

# the derivative runs the build's bench description; its digest is held to the derivative's own sign-off log
tall-bench-checks: lp-source
	status=0; for check in digest digest-bad; do \
		sh tools/bench_checks.sh $$check lp/design.json $(BENCH_CHECKS_DIR)/tall $(TALL_BENCH_LOGS) || status=1; done; exit $$status
