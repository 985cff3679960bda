# Vidalia-DPC build

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
SHELL := /bin/bash

-include flow/dpc_lane/lane.mk
-include flow/vidalia_dpc/top.mk

.PHONY: help lock bench mutants early-lane early-top ci

help:
	@echo "make bench        testbench on the RTL under signoff (lock, design, bench)"
	@echo "make mutants      bench plus mutants"
	@echo "make lane-place   lane synthesis, floorplan and placement"
	@echo "make top-place    top synthesis, floorplan and placement"
	@echo "make ci           what CI runs on every landing"

# Lock and bench
lock:
	signoff lock

bench:
	signoff run signoff/vidalia_dpc.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/vidalia_dpc.toml --only lock,design,bench,mutants --out build/signoff/mutants
