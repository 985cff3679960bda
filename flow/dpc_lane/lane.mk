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
