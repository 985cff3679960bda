# Vidalia-DPC build

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
SHELL := /bin/bash

SIGNOFF_THREADS ?= 8

# Set to --record in a release run whose figures have moved, so that the
# sign-off runs of make signoff write their rows of runs/signoff.csv
SIGNOFF_RECORD ?=

# Reports that make signoff runs beside the own checks, and after them
# A report that reads what an own check writes goes in the second list.
# Both are set here, ahead of the flows, so that a flow file can add its own.
SIGNOFF_REPORTS := lane-picture top-picture lane-clock-changes top-clock-changes lane-vt-bad top-trimcheck-bad cell-mix-bad
SIGNOFF_OWN_REPORTS := power-split

-include flow/dpc_lane/lane.mk
-include flow/vidalia_dpc/top.mk
-include scripts/signoff.mk
-include flow/vidalia_dpc_eco/eco.mk
-include flow/vidalia_dpc_eco/layout.mk
-include flow/vidalia_dpc_eco/picture.mk
-include flow/vidalia_dpc_eco/handoff.mk
-include flow/vidalia_dpc_eco/signoff.mk
-include scripts/handoff.mk

.PHONY: help lock bench mutants coverage ci-function early-lane early-top xcheck \
	signoff signoff-lane signoff-top release release-lane release-top ci

help:
	@echo "make bench          testbench on the RTL under signoff"
	@echo "make ci-function    lock, design, bench, mutants and coverage, as CI runs them"
	@echo "make lane-place     lane synthesis, floorplan and placement"
	@echo "make lane-final     lane to GDS"
	@echo "make top-place      top synthesis, floorplan and placement"
	@echo "make top-final      top to GDS"
	@echo "make signoff        both levels from a clean checkout to GDS, signoff, own checks and reports"
	@echo "make release        after make signoff: signoff's release bars at both levels, and the hand-off"
	@echo "make handoff        after make signoff: the hand-off views of the top and the lane, read back"
	@echo "make eco-final      an ECO on the routed top, from ECO_PATCH=eco/NAME.patch to GDS"
	@echo "make eco-signoff    after make signoff: the ECO to GDS, its signoff, own checks and reports"
	@echo "make eco-cases      the ECO method's bad-input cases, each refused for its own reason"
	@echo "make ci             what CI runs on every landing"

# RTL checks under signoff
lock:
	signoff lock

bench:
	signoff run signoff/vidalia_dpc.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/vidalia_dpc.toml --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run signoff/vidalia_dpc.toml --only coverage --out build/signoff/coverage

ci-function:
	signoff run signoff/vidalia_dpc.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/ci-function

# Four-state run after reset
xcheck:
	bash scripts/xcheck.sh

# Early sign-off of each level
early-lane: build/dpc_lane/3_place.odb
	signoff run signoff/dpc_lane.toml --early build/dpc_lane/3_place.odb -j $(SIGNOFF_THREADS) --out build/signoff/dpc_lane.early

early-top: build/vidalia_dpc/1_synth.v
	signoff run signoff/vidalia_dpc.toml --early build/vidalia_dpc/1_synth.v -j $(SIGNOFF_THREADS) --out build/signoff/vidalia_dpc.early

# Full sign-off: the lane first, because the top's levels check reads its verdict
signoff-lane: lane-final lane-handoff
	signoff run signoff/dpc_lane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/dpc_lane

signoff-top: signoff-lane top-final top-handoff
	signoff run signoff/vidalia_dpc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/vidalia_dpc

# Everything from a clean checkout. The lane's sign-off runs beside the
# top's flow, which needs only the lane's views, and the reports beside the
# own checks, which read the top's sign-off. Every part runs even when an
# earlier one misses, so that one run gives every figure; the exit status
# fails if any part failed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory lane-final lane-handoff || exit 1; \
	$(MAKE) --no-print-directory -k -j2 signoff-lane top-final top-handoff || status=1; \
	if [ -f build/vidalia_dpc/6_final.gds ]; then \
		signoff run signoff/vidalia_dpc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/vidalia_dpc || status=1; \
		$(MAKE) --no-print-directory own-checks & own_run=$$!; \
		if [ -n "$(strip $(SIGNOFF_REPORTS))" ]; then \
			$(MAKE) --no-print-directory -k $(SIGNOFF_REPORTS) || status=1; \
		fi; \
		wait $$own_run || status=1; \
		if [ -n "$(strip $(SIGNOFF_OWN_REPORTS))" ]; then \
			$(MAKE) --no-print-directory -k $(SIGNOFF_OWN_REPORTS) || status=1; \
		fi; \
	else status=1; echo "signoff: the top has no GDS; its sign-off, the own checks and the reports did not run"; fi; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL (see the lines above)"; fi; \
	exit $$status

# Release bars at both levels and the hand-off, on the build of make signoff
# Each level's release run writes a folder of its own, so that the top's
# levels check still reads the lane verdict of the ordinary run.
release:
	@status=0; \
	$(MAKE) --no-print-directory -j3 release-lane release-top handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "release: FAIL (see the lines above)"; else echo "release: PASS"; fi; \
	exit $$status

release-lane:
	signoff run signoff/dpc_lane.toml --release -j $(SIGNOFF_THREADS) --out build/signoff/dpc_lane.release

release-top:
	signoff run signoff/vidalia_dpc.toml --release -j $(SIGNOFF_THREADS) --out build/signoff/vidalia_dpc.release

# What CI runs on every landing
ci:
	bash .ci/run
