# Vidalia-DPC top flow

TOP_BUILD := build/vidalia_dpc
TOP_THREADS := 4
FLOW_HOME ?= /opt/orfs/flow

# Platform cells that synthesis must not use, with DFFHQx4 added because it
# has no scan twin. The platform overwrites a design's own list, so this one
# goes on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/vidalia_dpc/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_OPENROAD = TMPDIR=/tmp openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

TOP_RTL := $(sort $(wildcard rtl/top/*.v rtl/lane/*.v rtl/common/*.v)) rtl/dpc_params.vh
TOP_STAGES := flow/vidalia_dpc/libraries.tcl flow/vidalia_dpc/pins.tcl \
	flow/vidalia_dpc/pdn.tcl constraints/vidalia_dpc.func.sdc

# Lane views, from the routed lane
LANE_VIEW_DB ?= build/dpc_lane/6_final.odb
LANE_VIEW_DIR := build/dpc_lane/views
LANE_VIEW_FILES := $(LANE_VIEW_DIR)/dpc_lane.lef $(LANE_VIEW_DIR)/dpc_lane_slow.lib \
	$(LANE_VIEW_DIR)/dpc_lane_typical.lib $(LANE_VIEW_DIR)/dpc_lane_fast.lib
LANE_LATENCY := $(LANE_VIEW_DIR)/dpc_lane_slow.latency

.PHONY: top-synth top-floorplan top-place lane-views
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
lane-views: $(LANE_VIEW_FILES)

# Lane views, each corner in a session of its own
# Each view reads the lane's hand-off parasitics, the typical one the slow
# corner's, as the lane's own hand-off does.
LANE_VIEW_SPEF := build/dpc_lane/handoff/dpc_lane_slow.spef build/dpc_lane/handoff/dpc_lane_fast.spef
LANE_VIEWS_INPUTS := $(LANE_VIEW_DB) $(LANE_VIEW_SPEF) flow/dpc_lane/write_views.tcl scripts/liberty_area.py \
	constraints/dpc_lane.func.sdc
LANE_LATENCY_INPUTS := $(LANE_VIEW_DB) $(LANE_VIEW_SPEF) constraints/dpc_lane.func.sdc flow/vidalia_dpc/lane_latency.tcl

$(LANE_VIEW_DIR)/views.hash: $(LANE_VIEW_DB) $(LANE_VIEW_SPEF) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(LANE_VIEWS_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(LANE_VIEW_DIR)/latency.hash: $(LANE_VIEW_DB) $(LANE_VIEW_SPEF) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(LANE_LATENCY_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(LANE_VIEW_FILES) &: $(LANE_VIEW_DIR)/views.hash
	@mkdir -p $(LANE_VIEW_DIR)/logs
	for corner in slow typical fast; do \
		spef=build/dpc_lane/handoff/dpc_lane_$$([ $$corner = fast ] && echo fast || echo slow).spef; \
		LANE_DB=$(LANE_VIEW_DB) LANE_SPEF=$$spef VIEW_CORNER=$$corner VIEW_DIR=$(LANE_VIEW_DIR) \
		$(TOP_OPENROAD) -log $(LANE_VIEW_DIR)/logs/$$corner.log flow/dpc_lane/write_views.tcl || exit 1; \
	done
	test -s $(LANE_VIEW_DIR)/dpc_lane.lef

# Lane clock latency from the routed lane, for the top's tree
$(LANE_LATENCY): $(LANE_VIEW_DIR)/latency.hash
	LANE_DB=$(LANE_VIEW_DB) LANE_SPEF=build/dpc_lane/handoff/dpc_lane_slow.spef \
		LANE_SDC=constraints/dpc_lane.func.sdc LATENCY_FILE=$@ \
		$(TOP_OPENROAD) -log $(LANE_VIEW_DIR)/logs/latency.log flow/vidalia_dpc/lane_latency.tcl
	test -s $@

# Synthesis, floorplan and placement
# Each stage depends on a hash of its inputs, which is rewritten only when
# the hash changes, so a touched or freshly checked out file reruns nothing.
TOP_SYNTH_INPUTS := $(TOP_RTL) flow/vidalia_dpc/config.mk constraints/vidalia_dpc.func.sdc
TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/1_synth.v $(LANE_VIEW_FILES) $(TOP_STAGES) \
	flow/vidalia_dpc/floorplan.tcl flow/common/scan_replace.tcl
TOP_PLACE_INPUTS := $(TOP_BUILD)/2_floorplan.odb $(TOP_STAGES) flow/vidalia_dpc/place.tcl \
	flow/vidalia_dpc/stage_settings.tcl

$(TOP_BUILD)/synth.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_SYNTH_INPUTS); echo '$(TOP_DONT_USE) $(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/1_synth.v $(LANE_VIEW_FILES) FORCE
	@{ sha256sum $(TOP_FLOORPLAN_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(TOP_BUILD)/place.hash: $(TOP_BUILD)/2_floorplan.odb FORCE
	@{ sha256sum $(TOP_PLACE_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# Synthesis, with the lane as a black box
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.hash
	@echo "top-synth: yosys through ORFS, log in $(TOP_BUILD)/orfs/logs"
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(CURDIR)/$(TOP_BUILD)/orfs/results/asap7/vidalia_dpc/base/1_2_yosys.v
	cp $(TOP_BUILD)/orfs/results/asap7/vidalia_dpc/base/1_2_yosys.v $@

# Floorplan, pins, taps, scan flops and power grid
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.hash
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log flow/vidalia_dpc/floorplan.tcl
	test -f $@

# Placement, repair and timing by stage
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.hash
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_place.log flow/vidalia_dpc/place.tcl
	test -f $@

# Floorplan targets on the placed top
.PHONY: top-check
top-check: $(TOP_BUILD)/3_place.odb
	CHECK_DB=$< $(TOP_OPENROAD) scripts/check_floorplan_top.tcl

# Stages after placement
# Each stage depends on a hash of its inputs, which is rewritten only when
# the hash changes, so a touched or freshly checked out file reruns nothing.
TOP_LATE := flow/vidalia_dpc/stage_settings.tcl flow/vidalia_dpc/corners.tcl \
	flow/vidalia_dpc/tree_report.tcl constraints/vidalia_dpc.func.sdc $(LANE_VIEW_FILES) $(LANE_LATENCY)
TOP_SCAN_INPUTS := $(TOP_BUILD)/3_place.odb flow/vidalia_dpc/scan.tcl flow/vidalia_dpc/libraries.tcl \
	flow/vidalia_dpc/stage_settings.tcl build/dpc_lane/reports/scan_chains.txt
TOP_CTS_INPUTS := $(TOP_BUILD)/3_scan.odb flow/vidalia_dpc/cts.tcl flow/vidalia_dpc/cts_repair.tcl \
	flow/common/clock_freeze.tcl scripts/clock_network.tcl $(TOP_LATE)
TOP_ROUTE_INPUTS := $(TOP_BUILD)/4_cts.odb flow/vidalia_dpc/route.tcl flow/vidalia_dpc/shift_hold.tcl \
	flow/common/clock_freeze.tcl flow/vidalia_dpc/detail_route.tcl flow/vidalia_dpc/port_report.tcl \
	constraints/vidalia_dpc.shift.sdc $(TOP_LATE)
TOP_ECO_INPUTS := $(TOP_BUILD)/5_route.odb flow/vidalia_dpc/eco.tcl constraints/vidalia_dpc.shift.sdc $(TOP_LATE)
TOP_FINAL_INPUTS := $(TOP_BUILD)/5_eco.odb flow/vidalia_dpc/final.tcl flow/common/clock_release.tcl flow/common/stream.py \
	flow/vidalia_dpc/wire_shapes.py \
	build/dpc_lane/6_final.gds $(TOP_LATE)
TOP_HANDOFF_INPUTS := $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds flow/vidalia_dpc/handoff.tcl \
	flow/vidalia_dpc/write_views.tcl scripts/liberty_area.py constraints/vidalia_dpc.shift.sdc $(TOP_LATE)
TOP_HANDOFF := $(TOP_BUILD)/handoff
TOP_HANDOFF_FILES := $(TOP_HANDOFF)/vidalia_dpc.v $(TOP_HANDOFF)/vidalia_dpc_slow.spef \
	$(TOP_HANDOFF)/vidalia_dpc_fast.spef $(TOP_HANDOFF)/vidalia_dpc.gds $(TOP_HANDOFF)/vidalia_dpc.lef \
	$(TOP_HANDOFF)/vidalia_dpc_slow.lib $(TOP_HANDOFF)/vidalia_dpc_typical.lib \
	$(TOP_HANDOFF)/vidalia_dpc_fast.lib

.PHONY: top-scan top-cts top-route top-eco top-final top-handoff
top-scan: $(TOP_BUILD)/3_scan.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_eco.odb
top-final: $(TOP_BUILD)/6_final.gds
top-handoff: $(TOP_HANDOFF_FILES)

$(TOP_BUILD)/scan.hash: $(TOP_BUILD)/3_place.odb FORCE
	@{ sha256sum $(TOP_SCAN_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/3_scan.odb $(LANE_LATENCY) FORCE
	@{ sha256sum $(TOP_CTS_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(TOP_BUILD)/route.hash: $(TOP_BUILD)/4_cts.odb FORCE
	@{ sha256sum $(TOP_ROUTE_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(TOP_BUILD)/eco.hash: $(TOP_BUILD)/5_route.odb FORCE
	@{ sha256sum $(TOP_ECO_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(TOP_BUILD)/final.hash: $(TOP_BUILD)/5_eco.odb FORCE
	@{ sha256sum $(TOP_FINAL_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(TOP_BUILD)/handoff.hash: $(TOP_BUILD)/6_final.gds FORCE
	@{ sha256sum $(TOP_HANDOFF_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# Scan chains through the top flops and the lane chains
$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/scan.hash
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_scan.log flow/vidalia_dpc/scan.tcl
	test -f $@

# Clock tree, lane trunk and memory schedule, then repair in two sessions
# The second repair session reads the port budgets on the repaired
# database, which the first cannot do after its own repair.
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.hash
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_tree.log flow/vidalia_dpc/cts.tcl
	CLOCK_DB=$(TOP_BUILD)/4_tree.odb CLOCK_PORTS='clk_core clk_cfg clk_scan' \
		CLOCK_FILE=$(TOP_BUILD)/reports/4_tree_clock.txt \
		$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_tree_clock.log scripts/clock_network.tcl
	CTS_INPUT=$(TOP_BUILD)/4_tree.odb CTS_OUTPUT=$(TOP_BUILD)/4_repair.odb \
		CTS_REPORT=$(TOP_BUILD)/reports/4_repair.rpt CTS_PATHS=$(TOP_BUILD)/reports/4_repair_paths.txt \
		$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_repair.log flow/vidalia_dpc/cts_repair.tcl
	CTS_INPUT=$(TOP_BUILD)/4_repair.odb CTS_OUTPUT=$@ \
		CTS_REPORT=$(TOP_BUILD)/reports/4_cts.rpt CTS_PATHS=$(TOP_BUILD)/reports/4_cts_paths.txt \
		$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_cts.log flow/vidalia_dpc/cts_repair.tcl
	test -f $@

# Global routing and repair in each mode, then detailed routing
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.hash
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_route.log flow/vidalia_dpc/route.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_shift_hold.log flow/vidalia_dpc/shift_hold.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_detail_route.log flow/vidalia_dpc/detail_route.tcl
	rm -f $(TOP_BUILD)/reports/5_route_ports.txt
	for corner in SS FF; do \
		PORT_CORNER=$$corner $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_route_ports_$$corner.log \
			flow/vidalia_dpc/port_report.tcl || exit 1; \
	done
	test -f $@

# Timing ECO on the routed database: threshold-voltage swaps with no new
# wire, one mode and corner a session as sign-off judges them: record the
# setup budget, buffer and route again any net whose routed slew is over
# the limit, trim each lane clock to the top's flops and each memory clock
# to its scheduled offset and run both trims again to show that they
# change nothing, mend hold in each mode at each corner on the last wires,
# and undo any swap on a path that misses setup
TOP_ECO_STEPS := record:func:SS slew:func:SS clock:func:SS trimcheck:func:SS hold:func:FF hold:func:TT \
	hold:func:SS hold:shift:FF hold:shift:TT hold:shift:SS check:func:SS
$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/eco.hash
	@mkdir -p $(TOP_BUILD)/eco
	input=$(TOP_BUILD)/5_route.odb; \
	for spec in $(TOP_ECO_STEPS); do \
		IFS=: read step mode corner <<< "$$spec"; \
		output=$(TOP_BUILD)/eco/5_eco_$${step}_$${mode}_$${corner}.odb; \
		ECO_STEP=$$step ECO_MODE=$$mode ECO_CORNER=$$corner ECO_INPUT=$$input ECO_OUTPUT=$$output \
			$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_eco_$${step}_$${mode}_$${corner}.log \
			flow/vidalia_dpc/eco.tcl || exit 1; \
		input=$$output; \
	done; \
	cp $$input $@
	test -f $@

# Fill, final database and GDS with the lane merged
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds &: $(TOP_BUILD)/final.hash
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_final.log flow/vidalia_dpc/final.tcl
	set -o pipefail; TMPDIR=/tmp openroad -python -no_init -no_splash -exit flow/vidalia_dpc/wire_shapes.py \
		$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.wires 2>&1 | tee $(TOP_BUILD)/logs/6_wire_shapes.log
	grep -q '^wire_shapes: [0-9]* wire boxes' $(TOP_BUILD)/logs/6_wire_shapes.log
	set -o pipefail; klayout -zz -rd design_name=vidalia_dpc -rd def_file=$(TOP_BUILD)/6_final.def \
		-rd gds_file=$(TOP_BUILD)/6_final.gds -rd lane_gds=build/dpc_lane/6_final.gds \
		-rd wire_boxes=$(TOP_BUILD)/6_final.wires \
		-rd lane_lef=$(LANE_VIEW_DIR)/dpc_lane.lef -r flow/common/stream.py \
		2>&1 | tee $(TOP_BUILD)/logs/6_stream.log
	test -s $(TOP_BUILD)/6_final.gds

# Hand-off views, each timing view in a session of its own
$(TOP_HANDOFF_FILES) &: $(TOP_BUILD)/handoff.hash
	@mkdir -p $(TOP_HANDOFF)/logs
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_handoff.log flow/vidalia_dpc/handoff.tcl
	cp $(TOP_BUILD)/6_final.gds $(TOP_HANDOFF)/vidalia_dpc.gds
	for corner in slow typical fast; do \
		VIEW_CORNER=$$corner $(TOP_OPENROAD) -log $(TOP_HANDOFF)/logs/$$corner.log \
			flow/vidalia_dpc/write_views.tcl || exit 1; \
	done
	test -s $(TOP_HANDOFF)/vidalia_dpc.lef

# Layout pictures of the placed and the final top
.PHONY: top-picture
top-picture: runs/vidalia_dpc-placed.png runs/vidalia_dpc-final.png

runs/vidalia_dpc-placed.png: $(TOP_BUILD)/3_place.odb flow/vidalia_dpc/picture.tcl flow/vidalia_dpc/picture.py
	$(call top_picture,$<,$@)

runs/vidalia_dpc-final.png: $(TOP_BUILD)/6_final.odb flow/vidalia_dpc/picture.tcl flow/vidalia_dpc/picture.py
	$(call top_picture,$<,$@)

top_picture = mkdir -p $(TOP_BUILD)/picture && \
	PICTURE_DB=$(1) PICTURE_BOXES=$(TOP_BUILD)/picture/$(notdir $(1)).boxes $(TOP_OPENROAD) flow/vidalia_dpc/picture.tcl && \
	klayout -b -r flow/vidalia_dpc/picture.py -rd boxes_file=$(TOP_BUILD)/picture/$(notdir $(1)).boxes -rd png_file=$(2)

# Clock cells changed between the tree stage and the final layout
# The lane and memory clock trims are the only steps that may swap a clock
# cell, and each of their swaps is listed under its own step.
.PHONY: top-clock-changes
top-clock-changes: $(TOP_BUILD)/6_final.gds
	CLOCK_DB=$(TOP_BUILD)/6_final.odb CLOCK_PORTS='clk_core clk_cfg clk_scan' \
		CLOCK_FILE=$(TOP_BUILD)/reports/6_final_clock.txt \
		$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_final_clock.log scripts/clock_network.tcl
	python3 scripts/clock_network_diff.py $(TOP_BUILD)/reports/4_tree_clock.txt \
		$(TOP_BUILD)/reports/6_final_clock.txt --allow $(TOP_BUILD)/eco/clock_trims.txt \
		--report $(TOP_BUILD)/reports/6_clock_changes.txt

# Run the trim check against a schedule 30 ps off, which must fail
.PHONY: top-trimcheck-bad
top-trimcheck-bad: $(TOP_BUILD)/5_eco.odb
	@mkdir -p $(TOP_BUILD)/eco-bad
	cp $(TOP_BUILD)/eco/5_eco.spef $(TOP_BUILD)/eco/setup_budget.txt $(TOP_BUILD)/eco-bad/
	! ECO_STEP=trimcheck ECO_TRIM_TARGET=-70.0 ECO_DIR=$(TOP_BUILD)/eco-bad ECO_INPUT=$< \
		ECO_OUTPUT=$(TOP_BUILD)/eco-bad/trimcheck.odb \
		$(TOP_OPENROAD) flow/vidalia_dpc/eco.tcl > $(TOP_BUILD)/logs/5_trimcheck_bad.log 2>&1
	grep "would swap" $(TOP_BUILD)/logs/5_trimcheck_bad.log
	@echo "top-trimcheck-bad: the trim check failed on a schedule 30 ps off, as it must"
