SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/synth.mk
include tools/flow.mk

SIGNOFF_CONFIG = signoff/pacarana_mp.toml

.PHONY: help ci bench model early signoff-bench

help:
	@echo "make ci        checks run on every landing"
	@echo "make bench     testbench on the RTL through sign-off (lock, design, bench)"
	@echo "make model     protocol models (outside CI)"
	@echo "make synth     synthesis"
	@echo "make flow-place  floorplan and placement"
	@echo "make early     constraints and taps on the placed layout"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	sh model/run.sh

early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF) --out build/signoff_early

ci: bench synth flow-place equivalence-placed early flow-check flow-check-bad
