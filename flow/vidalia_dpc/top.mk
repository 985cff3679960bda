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

# Lane views, from the lane's floorplan or placement until it is routed
LANE_VIEW_DB ?= build/dpc_lane/3_place.odb
LANE_VIEW_DIR := build/dpc_lane/views
LANE_VIEW_FILES := $(LANE_VIEW_DIR)/dpc_lane.lef $(LANE_VIEW_DIR)/dpc_lane_slow.lib \
	$(LANE_VIEW_DIR)/dpc_lane_typical.lib $(LANE_VIEW_DIR)/dpc_lane_fast.lib

.PHONY: top-synth top-floorplan top-place lane-views
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
lane-views: $(LANE_VIEW_FILES)

# Lane views, each corner in a session of its own
$(LANE_VIEW_FILES) &: $(LANE_VIEW_DB) flow/dpc_lane/write_views.tcl constraints/dpc_lane.func.sdc
	@mkdir -p $(LANE_VIEW_DIR)/logs
	for corner in slow typical fast; do \
		LANE_DB=$(LANE_VIEW_DB) VIEW_CORNER=$$corner VIEW_DIR=$(LANE_VIEW_DIR) \
		$(TOP_OPENROAD) -log $(LANE_VIEW_DIR)/logs/$$corner.log flow/dpc_lane/write_views.tcl || exit 1; \
	done
	test -s $(LANE_VIEW_DIR)/dpc_lane.lef

# Synthesis, with the lane as a black box
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) flow/vidalia_dpc/config.mk constraints/vidalia_dpc.func.sdc
	@mkdir -p $(TOP_BUILD)
	@echo "top-synth: yosys through ORFS, log in $(TOP_BUILD)/orfs/logs"
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(CURDIR)/$(TOP_BUILD)/orfs/results/asap7/vidalia_dpc/base/1_2_yosys.v
	cp $(TOP_BUILD)/orfs/results/asap7/vidalia_dpc/base/1_2_yosys.v $@

# Floorplan, pins, taps, scan flops and power grid
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(LANE_VIEW_FILES) $(TOP_STAGES) \
		flow/vidalia_dpc/floorplan.tcl flow/common/scan_replace.tcl
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log flow/vidalia_dpc/floorplan.tcl
	test -f $@

# Placement, repair and timing by stage
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_STAGES) flow/vidalia_dpc/place.tcl
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_place.log flow/vidalia_dpc/place.tcl
	test -f $@

# Floorplan targets on the placed top
.PHONY: top-check
top-check: $(TOP_BUILD)/3_place.odb
	CHECK_DB=$< $(TOP_OPENROAD) scripts/check_floorplan_top.tcl
