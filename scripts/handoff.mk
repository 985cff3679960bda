# Hand-off to chip integration

HANDOFF := build/handoff
HANDOFF_THREADS := 2
HANDOFF_STA = TMPDIR=/tmp sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD = TMPDIR=/tmp openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_WORK := build/handoff-work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_RUN ?= build of commit $(shell git rev-parse --short HEAD 2>/dev/null)

# Top handed off
# The head top by default. HANDOFF_ECO=1 hands off the ECO top of the same
# build instead, with the ECO's variables given as for its other targets.
HANDOFF_ECO ?=
ifeq ($(HANDOFF_ECO),1)
HANDOFF_TOP_DIR = $(ECO_HANDOFF)
HANDOFF_TOP_FILES = $(ECO_HANDOFF_FILES)
HANDOFF_SIGNOFF = $(ECO_SIGNOFF)
HANDOFF_TOP_TARGET = eco-handoff
HANDOFF_CHAINS = $(ECO_BUILD)/reports/scan_chains.txt
HANDOFF_CHAINS_TARGET = eco-patch
else
HANDOFF_TOP_DIR = $(TOP_HANDOFF)
HANDOFF_TOP_FILES = $(TOP_HANDOFF_FILES)
HANDOFF_SIGNOFF = build/signoff/vidalia_dpc
HANDOFF_TOP_TARGET = top-handoff
HANDOFF_CHAINS = $(TOP_BUILD)/reports/scan_chains.txt
HANDOFF_CHAINS_TARGET = top-scan
endif
HANDOFF_FLAT = TOP_NETLIST=$(HANDOFF_SIGNOFF)/layout/final.v LANE_NETLIST=$(OWN_LANE_NETLIST) \
	CLOCK_TREE_BUILT=$(OWN_CLOCK_TREE_BUILT)
HANDOFF_SLOW = $(HANDOFF_FLAT) TOP_SPEF=$(HANDOFF_SIGNOFF)/parasitics/SS.spef LANE_SPEF=$(OWN_LANE_PARASITICS)/SS.spef
HANDOFF_FAST = $(HANDOFF_FLAT) TOP_SPEF=$(HANDOFF_SIGNOFF)/parasitics/FF.spef LANE_SPEF=$(OWN_LANE_PARASITICS)/FF.spef
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Views copied from each level's own hand-off folder
HANDOFF_LANE_VIEWS := dpc_lane.gds dpc_lane.lef dpc_lane.v dpc_lane_slow.spef dpc_lane_fast.spef
HANDOFF_TOP_VIEWS := vidalia_dpc.gds vidalia_dpc.lef vidalia_dpc.v vidalia_dpc_slow.spef vidalia_dpc_fast.spef \
	vidalia_dpc_slow.lib vidalia_dpc_typical.lib vidalia_dpc_fast.lib
HANDOFF_SDC := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/vidalia_dpc_$(corner).$(mode).sdc))

# Print the script's own lines and keep the whole log
handoff_run = (set -o pipefail; mkdir -p $(HANDOFF_LOGS); \
	$(2) 2>&1 | tee $(HANDOFF_LOGS)/$(1).log | grep -E '^([a-z_]+: |FIGURE )')

.PHONY: handoff handoff-views handoff-lane-views handoff-sdc handoff-sdc-readback handoff-schedule handoff-latency \
	handoff-readback handoff-manifest

# Everything an integrator receives, read back, with its manifest
handoff:
	@status=0; \
	$(MAKE) --no-print-directory handoff-views || exit 1; \
	$(MAKE) --no-print-directory handoff-lane-views || exit 1; \
	$(MAKE) --no-print-directory -j4 handoff-sdc handoff-schedule handoff-latency handoff-readback || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-readback || status=1; \
	$(MAKE) --no-print-directory handoff-manifest || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL (see the lines above)"; else echo "handoff: PASS, views in $(HANDOFF)"; fi; \
	exit $$status

# Copy both levels' views
handoff-views: $(HANDOFF_TOP_FILES) $(LANE_HANDOFF_FILES)
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(addprefix $(LANE_HANDOFF)/,$(HANDOFF_LANE_VIEWS)) $(HANDOFF)/
	cp $(addprefix $(HANDOFF_TOP_DIR)/,$(HANDOFF_TOP_VIEWS)) $(HANDOFF)/
	cp $(HANDOFF_CHAINS) $(HANDOFF)/scan_chains.txt

# Write the lane's timing views with supply pins
# write_timing_model lists the lane's VDD and VSS as plain inputs. The top
# flow and sign-off keep reading that copy, and the integrator's copy
# alone is rewritten.
handoff-lane-views: $(LANE_HANDOFF_FILES)
	@mkdir -p $(HANDOFF)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_run,handoff_lane_views_$$corner,tclsh scripts/handoff_lane_views.tcl $(LANE_HANDOFF)/dpc_lane.lef \
			$(LANE_HANDOFF)/dpc_lane_$$corner.lib $(HANDOFF)/dpc_lane_$$corner.lib) || status=1; \
	done; \
	exit $$status

# Write the constraints of each mode and corner with every port delay in numbers
# Each session writes its own run-time Liberty copy, so that sessions of
# one corner never share a file.
handoff-sdc:
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		for mode in $(HANDOFF_MODES); do \
			$(call handoff_run,handoff_sdc_$${corner}_$${mode},HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
				HANDOFF_DIR=$(HANDOFF) HANDOFF_SLACKS=$(HANDOFF_WORK)/vidalia_dpc_$$corner.$$mode.committed.tsv \
				UNGATED_LIBERTY=$(HANDOFF_WORK)/liberty/$$corner.$$mode TOP_ODB=$(HANDOFF_SIGNOFF)/layout/final.odb \
				TOP_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$$(echo $$corner | sed 's/slow/SS/;s/typical/TT/;s/fast/FF/').spef \
				$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl) || status=1; \
		done; \
	done; \
	exit $$status

# Read each back without the sign-off helper and compare the port slacks
# The read-back times the hand-off netlist, parasitics and lane views, so
# that the integrator's files reproduce sign-off's port slacks.
handoff-sdc-readback:
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		spef=$(HANDOFF)/vidalia_dpc_$$([ $$corner = fast ] && echo fast || echo slow).spef; \
		for mode in $(HANDOFF_MODES); do \
			$(call handoff_run,sdc_readback_$${corner}_$${mode},HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
				HANDOFF_DIR=$(HANDOFF) HANDOFF_SLACKS=$(HANDOFF_WORK)/vidalia_dpc_$$corner.$$mode.committed.tsv \
				READBACK_DIR=$(HANDOFF_WORK) TOP_NETLIST=$(HANDOFF)/vidalia_dpc.v TOP_SPEF=$$spef \
				LANE_VIEW=$(HANDOFF)/dpc_lane_$$corner.lib UNGATED_LIBERTY=$(HANDOFF_WORK)/liberty/$$corner.$$mode \
				$(HANDOFF_STA) scripts/sdc_readback.tcl) || status=1; \
		done; \
	done; \
	exit $$status

# Write the skew schedule of every clock group, the fast corner first
handoff-schedule:
	@$(call handoff_run,skew_schedule_fast,SCHEDULE_CORNER=fast $(HANDOFF_FAST) \
		SCHEDULE_FAST=$(HANDOFF_WORK)/skew_schedule_FF.csv UNGATED_LIBERTY=$(HANDOFF_WORK)/liberty/schedule \
		$(HANDOFF_STA) scripts/skew_schedule.tcl) && \
	$(call handoff_run,skew_schedule_slow,SCHEDULE_CORNER=slow $(HANDOFF_SLOW) \
		SCHEDULE_FAST=$(HANDOFF_WORK)/skew_schedule_FF.csv SCHEDULE_CSV=$(HANDOFF)/skew_schedule.csv \
		SCHEDULE_RST=$(HANDOFF)/skew_schedule.rst SCHEDULE_RUN="$(HANDOFF_RUN)" \
		UNGATED_LIBERTY=$(HANDOFF_WORK)/liberty/schedule $(HANDOFF_STA) scripts/skew_schedule.tcl)

# Measure the clock latency at the port registers, the fast corner first
handoff-latency:
	@$(call handoff_run,port_latency_fast,PORT_CORNER=fast $(HANDOFF_FAST) \
		PORT_LATENCY_FAST=$(HANDOFF_WORK)/port_latency_FF.csv UNGATED_LIBERTY=$(HANDOFF_WORK)/liberty/latency \
		$(HANDOFF_STA) scripts/port_latency.tcl) && \
	$(call handoff_run,port_latency_slow,PORT_CORNER=slow $(HANDOFF_SLOW) \
		PORT_LATENCY_FAST=$(HANDOFF_WORK)/port_latency_FF.csv PORT_LATENCY_CSV=$(HANDOFF)/port_latency.csv \
		PORT_LATENCY_RUN="$(HANDOFF_RUN)" UNGATED_LIBERTY=$(HANDOFF_WORK)/liberty/latency \
		$(HANDOFF_STA) scripts/port_latency.tcl)

# Read every view back once
handoff-readback:
	@status=0; \
	for part in views top lane; do \
		$(call handoff_run,handoff_views_$$part,HANDOFF_DIR=$(HANDOFF) HANDOFF_PART=$$part \
			$(HANDOFF_OPENROAD) scripts/handoff_views.tcl) || status=1; \
	done; \
	$(call handoff_run,handoff_gds,klayout -b -r scripts/handoff_gds.py -rd handoff_dir=$(HANDOFF)) || status=1; \
	exit $$status

# List every file with its size, checksum and the target that wrote it
handoff-manifest:
	@$(call handoff_run,handoff_manifest,HANDOFF_TOP_TARGET=$(HANDOFF_TOP_TARGET) \
		HANDOFF_CHAINS_TARGET=$(HANDOFF_CHAINS_TARGET) python3 scripts/handoff_manifest.py $(HANDOFF) \
		runs/handoff-$(shell git rev-parse --short HEAD).txt)
