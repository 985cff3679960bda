# Vidalia-DPC build

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
SHELL := /bin/bash

SIGNOFF_THREADS ?= 8

# Set to --record in a release run whose figures have moved, so that the
# sign-off runs of make signoff write their rows of runs/signoff.csv
SIGNOFF_RECORD ?=

-include flow/dpc_lane/lane.mk
-include flow/vidalia_dpc/top.mk
-include scripts/signoff.mk
-include flow/vidalia_dpc_eco/eco.mk
-include flow/vidalia_dpc_eco/layout.mk
-include flow/vidalia_dpc_eco/picture.mk
-include flow/vidalia_dpc_eco/handoff.mk
-include scripts/handoff.mk

.PHONY: help lock bench mutants coverage ci-function early-lane early-top xcheck \
	signoff signoff-lane signoff-top release release-lane release-top ci \
	eco-bench signoff-eco1 own-checks-eco1 eco-paths-eco1 eco-drc-windows release-eco1

help:
	@echo "make bench          testbench on the RTL under signoff"
	@echo "make ci-function    lock, design, bench, mutants and coverage, as CI runs them"
	@echo "make lane-place     lane synthesis, floorplan and placement"
	@echo "make lane-final     lane to GDS"
	@echo "make top-place      top synthesis, floorplan and placement"
	@echo "make top-final      top to GDS"
	@echo "make eco-final      release 1.1: the ERROR register as an ECO on the routed 1.0 top"
	@echo "make eco-bench      lock, design and bench of release 1.1 on the patched copy"
	@echo "make eco-paths-eco1 worst setup and hold paths through the ERROR register, both modes, SS and FF"
	@echo "make eco-picture    pictures of the routed ECO top and of its middle fence"
	@echo "make eco-drc-windows which of sign-off's drc windows cover the ECO area, and the router's check there"
	@echo "make signoff        both levels and the 1.1 ECO from a clean checkout to GDS, signoff and own checks"
	@echo "make release        after make signoff: signoff's release bars on the lane and the ECO top, and the hand-off"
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

# Lock, design and bench of release 1.1 on the patched copy
eco-bench: eco-source
	signoff run signoff/vidalia_dpc_eco1.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/eco1-bench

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
	signoff run signoff/vidalia_dpc.toml -j $(SIGNOFF_THREADS) --out build/signoff/vidalia_dpc

# Sign-off of the ECO top of release 1.1, and the own checks on it
signoff-eco1: signoff-lane eco-final
	signoff run signoff/vidalia_dpc_eco1.toml -j $(SIGNOFF_THREADS) --out build/signoff/vidalia_dpc_eco1

ECO_OWN = OWN_DIR=build/own-checks-eco1 OWN_TOP_NETLIST=build/signoff/vidalia_dpc_eco1/layout/final.v \
	OWN_TOP_PARASITICS=build/signoff/vidalia_dpc_eco1/parasitics OWN_TOP_DB=build/eco1/6_final.odb \
	OWN_TOP_REPORT=build/signoff/vidalia_dpc_eco1/report.json OWN_TOP_CHAINS=build/eco1/reports/scan_chains.txt

own-checks-eco1:
	$(MAKE) --no-print-directory own-checks $(ECO_OWN)

eco-paths-eco1:
	$(MAKE) --no-print-directory eco-paths $(ECO_OWN)

# Sign-off's sampled drc windows and the router's check over the ECO area
# The router's check runs on the 1.0 top as well, to tell its own markers
# from the ECO's.
eco-drc-windows:
	$(TOP_OPENROAD) -log build/eco1/logs/eco_area.log scripts/eco_area.tcl
	python3 scripts/drc_windows.py build/signoff/vidalia_dpc_eco1/drc build/eco1/reports/eco_area.txt \
		--out build/eco1/reports/drc_windows.txt
	for database in build/vidalia_dpc/6_final build/eco1/6_final; do \
		AREA_DB=$$database.odb AREA_FILE=build/eco1/reports/eco_area.txt \
		AREA_REPORT=build/eco1/reports/area_drc_$$(echo $$database | tr / _).rpt \
		$(TOP_OPENROAD) -log build/eco1/logs/area_drc_$$(echo $$database | tr / _).log scripts/eco_area_drc.tcl || exit 1; \
	done

# Everything from a clean checkout. The lane's sign-off runs beside the top's
# flow, which needs only the lane's views, the 1.0 top's sign-off beside
# the ECO, which starts from the routed 1.0 top, and the ECO's reports
# beside its own checks. Every part runs even when an
# earlier one misses, so that one run gives every figure; the exit status
# fails if any part failed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory lane-final lane-handoff || exit 1; \
	$(MAKE) --no-print-directory -j2 signoff-lane top-final top-handoff || status=1; \
	if [ -f build/vidalia_dpc/6_final.gds ]; then \
		signoff run signoff/vidalia_dpc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/vidalia_dpc & top_run=$$!; \
		if $(MAKE) --no-print-directory eco-final; then \
			signoff run signoff/vidalia_dpc_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/vidalia_dpc_eco1 || status=1; \
			$(MAKE) --no-print-directory own-checks $(ECO_OWN) & own_run=$$!; \
			$(MAKE) --no-print-directory eco-paths $(ECO_OWN) & paths_run=$$!; \
			$(MAKE) --no-print-directory eco-picture || status=1; \
			$(MAKE) --no-print-directory eco-drc-windows || status=1; \
			wait $$own_run || status=1; \
			wait $$paths_run || status=1; \
		else status=1; echo "signoff: the ECO did not reach its GDS; its sign-off and the own checks did not run"; fi; \
		wait $$top_run || status=1; \
	else status=1; echo "signoff: the top has no GDS; its sign-off, the ECO and the own checks did not run"; fi; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL (see the lines above)"; fi; \
	exit $$status

# Release bars at both levels and the hand-off, on the build of make signoff
# Each level's release run writes a folder of its own, so that the top's
# levels check still reads the lane verdict of the ordinary run.
release:
	@status=0; \
	$(MAKE) --no-print-directory -j3 release-lane release-eco1 handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "release: FAIL (see the lines above)"; else echo "release: PASS"; fi; \
	exit $$status

release-lane:
	signoff run signoff/dpc_lane.toml --release -j $(SIGNOFF_THREADS) --out build/signoff/dpc_lane.release

release-top:
	signoff run signoff/vidalia_dpc.toml --release -j $(SIGNOFF_THREADS) --out build/signoff/vidalia_dpc.release

release-eco1:
	signoff run signoff/vidalia_dpc_eco1.toml --release -j $(SIGNOFF_THREADS) --out build/signoff/vidalia_dpc_eco1.release

# What CI runs on every landing
ci:
	bash .ci/run
