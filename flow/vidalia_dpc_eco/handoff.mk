# ECO top hand-off views

ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_HANDOFF_FILES = $(ECO_HANDOFF)/vidalia_dpc.v $(ECO_HANDOFF)/vidalia_dpc_slow.spef \
	$(ECO_HANDOFF)/vidalia_dpc_fast.spef $(ECO_HANDOFF)/vidalia_dpc.gds $(ECO_HANDOFF)/vidalia_dpc.lef \
	$(ECO_HANDOFF)/vidalia_dpc_slow.lib $(ECO_HANDOFF)/vidalia_dpc_typical.lib \
	$(ECO_HANDOFF)/vidalia_dpc_fast.lib
ECO_HANDOFF_INPUTS = $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds flow/vidalia_dpc_eco/handoff.tcl \
	flow/vidalia_dpc_eco/write_views.tcl flow/vidalia_dpc_eco/folders.tcl scripts/liberty_area.py constraints/vidalia_dpc.func.sdc \
	$(TOP_LATE)

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_FILES)

$(ECO_BUILD)/handoff.hash: $(ECO_BUILD)/6_final.gds FORCE
	@{ sha256sum $(ECO_HANDOFF_INPUTS); echo '$(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# Write each timing view in a session of its own
$(ECO_HANDOFF_FILES) &: $(ECO_BUILD)/handoff.hash
	@mkdir -p $(ECO_HANDOFF)/logs $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ENV) $(TOP_OPENROAD) -log $(ECO_BUILD)/logs/6_handoff.log flow/vidalia_dpc_eco/handoff.tcl
	cp $(ECO_BUILD)/6_final.gds $(ECO_HANDOFF)/vidalia_dpc.gds
	for corner in slow typical fast; do \
		$(ECO_ENV) VIEW_CORNER=$$corner $(TOP_OPENROAD) -log $(ECO_HANDOFF)/logs/$$corner.log \
			flow/vidalia_dpc_eco/write_views.tcl || exit 1; \
	done
	test -s $(ECO_HANDOFF)/vidalia_dpc.lef
