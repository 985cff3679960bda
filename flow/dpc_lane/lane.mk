# dpc_lane flow

LANE_BUILD := build/dpc_lane
LANE_THREADS := 8

# Synthesis settings that the platform would overwrite from the design's own file
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

LANE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/dpc_lane/config.mk \
	WORK_HOME=$(CURDIR)/$(LANE_BUILD)/orfs \
	NUM_CORES=$(LANE_THREADS) \
	DONT_USE_CELLS='$(LANE_DONT_USE)'

LANE_OPENROAD = TMPDIR=/tmp openroad -no_init -no_splash -threads $(LANE_THREADS) -exit

LANE_RTL := $(sort $(wildcard rtl/lane/*.v)) rtl/common/dpc_clock_gate.v rtl/dpc_params.vh
LANE_VIEWS := flow/dpc_lane/views.tcl flow/dpc_lane/settings.tcl
LANE_SYNTH_INPUTS := $(LANE_RTL) flow/dpc_lane/config.mk constraints/dpc_lane.func.sdc
LANE_FLOORPLAN_INPUTS := $(LANE_BUILD)/1_synth.v flow/dpc_lane/floorplan.tcl \
	flow/common/scan_replace.tcl $(LANE_VIEWS) constraints/dpc_lane.func.sdc
LANE_PLACE_INPUTS := $(LANE_BUILD)/2_floorplan.odb flow/dpc_lane/place.tcl flow/dpc_lane/report.tcl \
	$(LANE_VIEWS) constraints/dpc_lane.func.sdc

.PHONY: lane-synth lane-floorplan lane-place lane-check FORCE
lane-synth: $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-place: $(LANE_BUILD)/3_place.odb

# Input hashes
# Each stage depends on a hash of its inputs, which is rewritten only when
# the hash changes, so a touched or freshly checked out file reruns nothing.
$(LANE_BUILD)/synth.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(LANE_SYNTH_INPUTS); echo '$(LANE_DONT_USE) $(LANE_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(LANE_BUILD)/floorplan.hash: $(LANE_BUILD)/1_synth.v FORCE
	@{ sha256sum $(LANE_FLOORPLAN_INPUTS); echo '$(LANE_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(LANE_BUILD)/place.hash: $(LANE_BUILD)/2_floorplan.odb FORCE
	@{ sha256sum $(LANE_PLACE_INPUTS); echo '$(LANE_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# Synthesis
$(LANE_BUILD)/1_synth.v: $(LANE_BUILD)/synth.hash
	@echo "lane-synth: yosys through ORFS, log in $(LANE_BUILD)/orfs/logs"
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	cp $(LANE_BUILD)/orfs/results/asap7/dpc_lane/base/1_2_yosys.v $@

# Floorplan, scan flops and power grid
$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/floorplan.hash
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/2_floorplan.log flow/dpc_lane/floorplan.tcl
	test -f $@

# Placement and timing repair
$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/place.hash
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/3_place.log flow/dpc_lane/place.tcl
	test -f $@

# Floorplan and scan targets on the placed lane
lane-check: $(LANE_BUILD)/3_place.odb
	CHECK_DESIGN=dpc_lane CHECK_DB=$< $(LANE_OPENROAD) scripts/check_floorplan.tcl

# Stages after placement
LANE_LATE := flow/dpc_lane/stage_settings.tcl $(LANE_VIEWS) constraints/dpc_lane.func.sdc
LANE_SCAN_INPUTS := $(LANE_BUILD)/3_place.odb flow/dpc_lane/scan.tcl flow/common/scan_stitch.tcl \
	$(LANE_LATE)
LANE_CTS_INPUTS := $(LANE_BUILD)/3_scan.odb flow/dpc_lane/cts.tcl flow/dpc_lane/cts_repair.tcl \
	flow/dpc_lane/clock_report.tcl flow/common/clock_freeze.tcl scripts/clock_network.tcl $(LANE_LATE)
LANE_ROUTE_INPUTS := $(LANE_BUILD)/4_cts.odb flow/dpc_lane/route.tcl flow/dpc_lane/clock_report.tcl \
	flow/common/clock_freeze.tcl $(LANE_LATE)
LANE_FINAL_INPUTS := $(LANE_BUILD)/5_vt.odb flow/dpc_lane/final.tcl flow/common/clock_release.tcl flow/common/stream.py \
	$(LANE_LATE)
LANE_HANDOFF_INPUTS := $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.gds flow/dpc_lane/handoff.tcl \
	flow/dpc_lane/clock_report.tcl flow/dpc_lane/write_views.tcl scripts/liberty_area.py $(LANE_LATE)
LANE_HANDOFF := $(LANE_BUILD)/handoff
LANE_HANDOFF_FILES := $(LANE_HANDOFF)/dpc_lane.v $(LANE_HANDOFF)/dpc_lane_slow.spef \
	$(LANE_HANDOFF)/dpc_lane_fast.spef $(LANE_HANDOFF)/dpc_lane.gds $(LANE_HANDOFF)/dpc_lane.lef \
	$(LANE_HANDOFF)/dpc_lane_slow.lib $(LANE_HANDOFF)/dpc_lane_typical.lib \
	$(LANE_HANDOFF)/dpc_lane_fast.lib

.PHONY: lane-scan lane-cts lane-route lane-final lane-handoff
lane-scan: $(LANE_BUILD)/3_scan.odb
lane-cts: $(LANE_BUILD)/4_cts.odb
lane-route: $(LANE_BUILD)/5_route.odb
lane-final: $(LANE_BUILD)/6_final.gds
lane-handoff: $(LANE_HANDOFF_FILES)

$(LANE_BUILD)/scan.hash: $(LANE_BUILD)/3_place.odb FORCE
	@{ sha256sum $(LANE_SCAN_INPUTS); echo '$(LANE_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(LANE_BUILD)/cts.hash: $(LANE_BUILD)/3_scan.odb FORCE
	@{ sha256sum $(LANE_CTS_INPUTS); echo '$(LANE_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(LANE_BUILD)/route.hash: $(LANE_BUILD)/4_cts.odb FORCE
	@{ sha256sum $(LANE_ROUTE_INPUTS); echo '$(LANE_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(LANE_BUILD)/final.hash: $(LANE_BUILD)/5_vt.odb FORCE
	@{ sha256sum $(LANE_FINAL_INPUTS); echo '$(LANE_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(LANE_BUILD)/handoff.hash: $(LANE_BUILD)/6_final.gds FORCE
	@{ sha256sum $(LANE_HANDOFF_INPUTS); echo '$(LANE_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# Scan chains, stitched by location
$(LANE_BUILD)/3_scan.odb: $(LANE_BUILD)/scan.hash
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/3_scan.log flow/dpc_lane/scan.tcl
	test -f $@

# Clock tree, then repair against it in two sessions
# The second repair session reads the port budgets on the repaired
# database, which the first cannot do after its own repair.
$(LANE_BUILD)/4_cts.odb: $(LANE_BUILD)/cts.hash
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/4_tree.log flow/dpc_lane/cts.tcl
	CLOCK_DB=$(LANE_BUILD)/4_tree.odb CLOCK_PORTS=clk CLOCK_FILE=$(LANE_BUILD)/reports/4_tree_clock.txt \
		$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/4_tree_clock.log scripts/clock_network.tcl
	CTS_INPUT=$(LANE_BUILD)/4_tree.odb CTS_OUTPUT=$(LANE_BUILD)/4_repair.odb \
		CTS_REPORT=$(LANE_BUILD)/reports/4_repair.rpt \
		$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/4_repair.log flow/dpc_lane/cts_repair.tcl
	CTS_INPUT=$(LANE_BUILD)/4_repair.odb CTS_OUTPUT=$@ CTS_REPORT=$(LANE_BUILD)/reports/4_cts.rpt \
		$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/4_cts.log flow/dpc_lane/cts_repair.tcl
	test -f $@

# Global and detailed routing
$(LANE_BUILD)/5_route.odb: $(LANE_BUILD)/route.hash
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/5_route.log flow/dpc_lane/route.tcl
	test -f $@

# Threshold-voltage recovery on the routed lane
# Swap at the slow corner in functional mode, then check every mode and
# corner in rounds until a whole round steps no cell back.
LANE_VT := $(LANE_BUILD)/vt
LANE_VT_INPUTS := $(LANE_BUILD)/5_route.odb flow/dpc_lane/vt_recover.tcl \
	constraints/dpc_lane.func.sdc constraints/dpc_lane.shift.sdc
LANE_VT_RUN = VT_INPUT=$(LANE_BUILD)/5_route.odb VT_DIR=$(LANE_VT) $(LANE_OPENROAD)

.PHONY: lane-vt lane-vt-bad
lane-vt: $(LANE_BUILD)/5_vt.odb

$(LANE_BUILD)/vt.hash: $(LANE_BUILD)/5_route.odb FORCE
	@{ sha256sum $(LANE_VT_INPUTS); echo '$(LANE_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(LANE_BUILD)/5_vt.odb: $(LANE_BUILD)/vt.hash
	@mkdir -p $(LANE_VT) $(LANE_BUILD)/logs
	rm -f $(LANE_VT)/*.txt $(LANE_VT)/5_vt.spef $(LANE_VT)/changed
	VT_STEP=swap $(LANE_VT_RUN) -log $(LANE_BUILD)/logs/5_vt_swap.log flow/dpc_lane/vt_recover.tcl
	for round in 1 2 3; do \
		rm -f $(LANE_VT)/changed; \
		for run in func:SS shift:SS func:FF shift:FF func:TT shift:TT; do \
			mode=$${run%:*}; corner=$${run#*:}; \
			VT_STEP=check VT_MODE=$$mode VT_CORNER=$$corner $(LANE_VT_RUN) \
				-log $(LANE_BUILD)/logs/5_vt_check_$${mode}_$$corner.log flow/dpc_lane/vt_recover.tcl || exit 1; \
		done; \
		test -f $(LANE_VT)/changed || break; \
	done; \
	test ! -f $(LANE_VT)/changed || { echo "lane-vt: cells still stepped back after three rounds"; exit 1; }
	VT_STEP=apply VT_OUTPUT=$@ $(LANE_VT_RUN) -log $(LANE_BUILD)/logs/5_vt_apply.log flow/dpc_lane/vt_recover.tcl
	test -f $@

# Verify a swap list that breaks the setup guard, which must fail
# The list takes every cell that the stage stopped at LVT on to RVT.
lane-vt-bad: $(LANE_BUILD)/5_vt.odb
	@mkdir -p $(LANE_BUILD)/vt-bad $(LANE_BUILD)/logs
	awk 'NF == 3 && $$3 ~ /_L$$/ { sub(/_L$$/, "_R", $$3); print }' $(LANE_VT)/swaps.txt \
		> $(LANE_BUILD)/vt-bad/swaps.txt
	test -s $(LANE_BUILD)/vt-bad/swaps.txt || { echo "lane-vt-bad: no cell stopped at LVT to take on"; exit 1; }
	! VT_STEP=verify VT_MODE=func VT_CORNER=SS VT_INPUT=$(LANE_BUILD)/5_route.odb VT_DIR=$(LANE_BUILD)/vt-bad \
		VT_SWAPS=$(LANE_BUILD)/vt-bad/swaps.txt $(LANE_OPENROAD) \
		-log $(LANE_BUILD)/logs/5_vt_bad.log flow/dpc_lane/vt_recover.tcl
	grep -q "vt_recover: miss: setup" $(LANE_BUILD)/logs/5_vt_bad.log
	@echo "lane-vt-bad: the verification failed on the bad swap list, as it must"

# Fill, final database and GDS
$(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.gds &: $(LANE_BUILD)/final.hash
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/6_final.log flow/dpc_lane/final.tcl
	klayout -zz -rd design_name=dpc_lane -rd def_file=$(LANE_BUILD)/6_final.def \
		-rd gds_file=$(LANE_BUILD)/6_final.gds -r flow/common/stream.py \
		>$(LANE_BUILD)/logs/6_stream.log 2>&1 || { cat $(LANE_BUILD)/logs/6_stream.log; exit 1; }
	cat $(LANE_BUILD)/logs/6_stream.log
	test -s $(LANE_BUILD)/6_final.gds

# Hand-off views, each timing view in a session of its own
$(LANE_HANDOFF_FILES) &: $(LANE_BUILD)/handoff.hash
	@mkdir -p $(LANE_HANDOFF)/logs
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/6_handoff.log flow/dpc_lane/handoff.tcl
	cp $(LANE_BUILD)/6_final.gds $(LANE_HANDOFF)/dpc_lane.gds
	for corner in slow typical fast; do \
		spef=$(LANE_HANDOFF)/dpc_lane_$$([ $$corner = fast ] && echo fast || echo slow).spef; \
		LANE_DB=$(LANE_BUILD)/6_final.odb LANE_SPEF=$$spef VIEW_CORNER=$$corner VIEW_DIR=$(LANE_HANDOFF) \
		$(LANE_OPENROAD) -log $(LANE_HANDOFF)/logs/$$corner.log flow/dpc_lane/write_views.tcl || exit 1; \
	done
	test -s $(LANE_HANDOFF)/dpc_lane.lef

# Layout picture for the run record, committed with its generator
.PHONY: lane-picture
lane-picture: $(LANE_BUILD)/6_final.gds flow/dpc_lane/picture.py
	klayout -zz -rd gds_file=$(LANE_BUILD)/6_final.gds -rd png_file=runs/dpc_lane.png \
		-r flow/dpc_lane/picture.py

# Clock cells changed between the tree stage and the final layout
# Every clock cell keeps its master, place and nets after the tree stage,
# so any change fails.
.PHONY: lane-clock-changes
lane-clock-changes: $(LANE_BUILD)/6_final.gds
	CLOCK_DB=$(LANE_BUILD)/6_final.odb CLOCK_PORTS=clk CLOCK_FILE=$(LANE_BUILD)/reports/6_final_clock.txt \
		$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/6_final_clock.log scripts/clock_network.tcl
	python3 scripts/clock_network_diff.py $(LANE_BUILD)/reports/4_tree_clock.txt \
		$(LANE_BUILD)/reports/6_final_clock.txt --report $(LANE_BUILD)/reports/6_clock_changes.txt
