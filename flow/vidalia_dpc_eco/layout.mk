# Vidalia-DPC ECO layout on the routed top

# Stage inputs
# Each stage writes a database of its own under ECO_BUILD and, as in
# top.mk, depends on a hash of its inputs' content. The folders come from
# eco.mk.
ECO_PATCH_JSON ?= $(ECO_BUILD)/reports/patch.json

ECO_PATCH_INPUTS = $(ECO_START) $(ECO_PATCH_JSON) $(ECO_START_CHAINS) \
	flow/vidalia_dpc_eco/patch.tcl flow/vidalia_dpc_eco/compare.tcl flow/vidalia_dpc_eco/folders.tcl \
	flow/vidalia_dpc/stage_settings.tcl
ECO_ROUTE_INPUTS = $(ECO_BUILD)/5_patch.odb $(ECO_BUILD)/reports/5_patch_nets.txt \
	flow/vidalia_dpc_eco/route.tcl flow/vidalia_dpc_eco/detail_route.tcl flow/vidalia_dpc_eco/hold_wires.tcl \
	flow/vidalia_dpc_eco/release.tcl flow/vidalia_dpc_eco/compare.tcl flow/vidalia_dpc_eco/folders.tcl \
	flow/vidalia_dpc/stage_settings.tcl
ECO_TIMING_INPUTS = $(ECO_BUILD)/5_patch_route.odb flow/vidalia_dpc/eco.tcl constraints/vidalia_dpc.shift.sdc \
	$(TOP_LATE)
ECO_FINAL_INPUTS = $(ECO_BUILD)/5_eco.odb flow/vidalia_dpc_eco/final.tcl flow/vidalia_dpc_eco/compare.tcl \
	flow/vidalia_dpc_eco/folders.tcl flow/common/stream.py flow/vidalia_dpc/wire_shapes.py \
	build/dpc_lane/6_final.gds $(TOP_LATE)

.PHONY: eco-patch eco-route eco-timing eco-final eco-layout
eco-patch: $(ECO_BUILD)/5_patch.odb
eco-route: $(ECO_BUILD)/5_patch_route.odb
eco-timing: $(ECO_BUILD)/5_eco.odb
eco-final: $(ECO_BUILD)/6_final.gds
eco-layout: eco-final

$(ECO_BUILD)/patch.hash: eco-require-patch $(ECO_START) $(ECO_PATCH_JSON) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_PATCH_INPUTS); echo '$(ECO_NAME) $(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ECO_BUILD)/route.hash: $(ECO_BUILD)/5_patch.odb FORCE
	@{ sha256sum $(ECO_ROUTE_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ECO_BUILD)/timing.hash: $(ECO_BUILD)/5_patch_route.odb FORCE
	@{ sha256sum $(ECO_TIMING_INPUTS); echo '$(ECO_TIMING_STEPS) $(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ECO_BUILD)/final.hash: $(ECO_BUILD)/5_eco.odb FORCE
	@{ sha256sum $(ECO_FINAL_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# New cells on free sites of their fence, chained for scan
$(ECO_BUILD)/5_patch.odb $(ECO_BUILD)/reports/5_patch_nets.txt $(ECO_BUILD)/reports/scan_chains.txt &: $(ECO_BUILD)/patch.hash
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ENV) ECO_PATCH_JSON=$(ECO_PATCH_JSON) $(TOP_OPENROAD) -log $(ECO_BUILD)/logs/5_patch.log \
		flow/vidalia_dpc_eco/patch.tcl
	test -f $(ECO_BUILD)/5_patch.odb

# The changed nets routed again, every other net held as it is
# An attempt that stops on a pin without an access point (DRT-1231), or
# finds a held net in a violation with the new cells or the routed nets,
# is followed by another that routes those nets afresh too, at most six in
# all.
ECO_ROUTE_LOGS = $(ECO_BUILD)/logs/5_patch_route_$$attempt.log $(ECO_BUILD)/logs/5_patch_detail_route_$$attempt.log \
	$(ECO_BUILD)/logs/5_patch_release_$$attempt.log

$(ECO_BUILD)/5_patch_route.odb: $(ECO_BUILD)/route.hash
	rm -f $(ECO_BUILD)/reports/5_route_access_pins.txt $(ECO_BUILD)/reports/5_route_conflict_nets.txt
	for attempt in 1 2 3 4 5 6; do \
		rm -f $(ECO_ROUTE_LOGS); \
		$(ECO_ENV) $(TOP_OPENROAD) -log $(ECO_BUILD)/logs/5_patch_route_$$attempt.log \
			flow/vidalia_dpc_eco/route.tcl && \
		$(ECO_ENV) $(TOP_OPENROAD) -log $(ECO_BUILD)/logs/5_patch_detail_route_$$attempt.log \
			flow/vidalia_dpc_eco/detail_route.tcl && \
		$(ECO_ENV) $(TOP_OPENROAD) -log $(ECO_BUILD)/logs/5_patch_release_$$attempt.log \
			flow/vidalia_dpc_eco/release.tcl && break; \
		[ $$attempt -lt 6 ] || exit 1; \
		if grep -q 'DRT-1231' $(ECO_BUILD)/logs/5_patch_detail_route_$$attempt.log 2>/dev/null; then \
			sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
				$(ECO_BUILD)/logs/5_patch_detail_route_$$attempt.log >> $(ECO_BUILD)/reports/5_route_access_pins.txt; \
		else \
			cat $(ECO_ROUTE_LOGS) 2>/dev/null | grep -q '^[a-z_]*: held net .* is in a violation' || exit 1; \
		fi; \
	done
	test -f $@

# The top's timing ECO steps on the patched top, without the clock trim
# The ECO keeps every clock cell of the start, as its [frozen] table
# requires. The trim was also not idempotent in release 1.1: run again on
# the released 1.0 top it swapped two more memory branch buffers (u_sram0
# from -96.2 to -100.0 ps, u_sram2 from -104.8 to -97.4 ps, both inside
# their 20 ps tolerance), although the 1.1 ECO touched no clk_core branch.
# The other steps of the top's list stay, including any check of the trim.
ECO_TIMING_STEPS := $(filter-out clock:%,$(TOP_ECO_STEPS))

$(ECO_BUILD)/5_eco.odb: $(ECO_BUILD)/timing.hash
	@mkdir -p $(ECO_BUILD)/eco
	input=$(ECO_BUILD)/5_patch_route.odb; \
	for spec in $(ECO_TIMING_STEPS); do \
		IFS=: read step mode corner <<< "$$spec"; \
		output=$(ECO_BUILD)/eco/5_eco_$${step}_$${mode}_$${corner}.odb; \
		ECO_DIR=$(ECO_BUILD)/eco ECO_STEP=$$step ECO_MODE=$$mode ECO_CORNER=$$corner \
			ECO_INPUT=$$input ECO_OUTPUT=$$output \
			$(TOP_OPENROAD) -log $(ECO_BUILD)/logs/5_eco_$${step}_$${mode}_$${corner}.log \
			flow/vidalia_dpc/eco.tcl || exit 1; \
		input=$$output; \
	done; \
	cp $$input $@
	test -f $@

# Fill, final database and GDS with the lane merged, as the top's final stage
$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds &: $(ECO_BUILD)/final.hash
	$(ECO_ENV) $(TOP_OPENROAD) -log $(ECO_BUILD)/logs/6_final.log flow/vidalia_dpc_eco/final.tcl
	set -o pipefail; TMPDIR=/tmp openroad -python -no_init -no_splash -exit flow/vidalia_dpc/wire_shapes.py \
		$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.wires 2>&1 | tee $(ECO_BUILD)/logs/6_wire_shapes.log
	grep -q '^wire_shapes: [0-9]* wire boxes' $(ECO_BUILD)/logs/6_wire_shapes.log
	set -o pipefail; klayout -zz -rd design_name=vidalia_dpc -rd def_file=$(ECO_BUILD)/6_final.def \
		-rd gds_file=$(ECO_BUILD)/6_final.gds -rd lane_gds=build/dpc_lane/6_final.gds \
		-rd wire_boxes=$(ECO_BUILD)/6_final.wires \
		-rd lane_lef=$(LANE_VIEW_DIR)/dpc_lane.lef -r flow/common/stream.py \
		2>&1 | tee $(ECO_BUILD)/logs/6_stream.log
	test -s $(ECO_BUILD)/6_final.gds
