# Vidalia-DPC release 1.1 ECO, source and netlist difference

ECO_BUILD := build/eco1
ECO_PATCH := eco/error_register.patch
ECO_SOURCE = $(ECO_BUILD)/src

ECO_START_DB ?= $(TOP_BUILD)/5_eco.odb
ECO_DIFF_START ?= $(TOP_BUILD)/1_synth.v
ECO_DIFF_NEW ?= $(ECO_BUILD)/1_synth.v
ECO_DIFF_DATABASE ?= $(ECO_BUILD)/start_database.v
ECO_DIFF_REPORTS ?= $(ECO_BUILD)/reports
ECO_LIBERTY := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*))

.PHONY: eco-source eco-synth eco-diff eco-determinism
eco-source: $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v
eco-diff: $(ECO_DIFF_REPORTS)/patch.json

# Patched copy of the design, bench and cases
# The copy is rewritten only when the content of its inputs changes.
ECO_SOURCE_INPUTS = $(sort $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*')) \
	design.json $(ECO_PATCH) scripts/eco_source.py

$(ECO_BUILD)/source.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_SOURCE_INPUTS); echo 'patch $(ECO_PATCH)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ECO_BUILD)/design.json: $(ECO_BUILD)/source.hash
	python3 scripts/eco_source.py --out $(ECO_BUILD) $(if $(ECO_PATCH),--patch $(ECO_PATCH))
	test -s $@

# Synthesis of the copy with the settings of the 1.0 top
# Only the source files and include folder differ from top-synth. The
# order of the files is that of flow/vidalia_dpc/config.mk.
ECO_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/vidalia_dpc/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'
ECO_SYNTH_SETTINGS := flow/vidalia_dpc/config.mk constraints/vidalia_dpc.func.sdc

$(ECO_BUILD)/synth.hash: $(ECO_BUILD)/design.json FORCE
	@{ sha256sum $$(find $(ECO_SOURCE)/rtl -type f | LC_ALL=C sort) $(ECO_SYNTH_SETTINGS); \
		echo '$(TOP_DONT_USE) $(TOP_THREADS)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.hash
	@echo "eco-synth: yosys through ORFS on $(ECO_SOURCE), log in $(ECO_BUILD)/orfs/logs"
	root=$(CURDIR)/$(ECO_SOURCE); \
	files=$$(for group in top lane common; do ls $$root/rtl/$$group/*.v | LC_ALL=C sort; done | tr '\n' ' '); \
	$(ECO_ORFS) VERILOG_FILES="$$files" VERILOG_INCLUDE_DIRS=$$root/rtl clean_synth && \
	$(ECO_ORFS) VERILOG_FILES="$$files" VERILOG_INCLUDE_DIRS=$$root/rtl \
		$(CURDIR)/$(ECO_BUILD)/orfs/results/asap7/vidalia_dpc/base/1_2_yosys.v
	cp $(ECO_BUILD)/orfs/results/asap7/vidalia_dpc/base/1_2_yosys.v $@

# Same recipe on the unpatched design, against the 1.0 top synthesis
# Yosys keeps absolute source paths in its src attributes, so both netlists
# are compared with the folders above rtl/ taken out of those paths.
ECO_CHECK_BUILD := build/eco0
ECO_CHECK_PATCH :=
eco_normal = sed -E 's\#(src = "|\|)[^"|]*/rtl/\#\1rtl/\#g' $(1)

eco-determinism: $(TOP_BUILD)/1_synth.v
	$(MAKE) --no-print-directory ECO_BUILD=$(ECO_CHECK_BUILD) ECO_PATCH=$(ECO_CHECK_PATCH) $(ECO_CHECK_BUILD)/1_synth.v
	@lines=$$(diff $(TOP_BUILD)/1_synth.v $(ECO_CHECK_BUILD)/1_synth.v | grep -c '^<'); \
	if cmp -s <($(call eco_normal,$(TOP_BUILD)/1_synth.v)) <($(call eco_normal,$(ECO_CHECK_BUILD)/1_synth.v)); then \
		echo "eco_determinism: PASS $(ECO_CHECK_BUILD)/1_synth.v equals $(TOP_BUILD)/1_synth.v apart from source paths ($$lines lines differ before they are taken out)"; \
	else \
		diff <($(call eco_normal,$(TOP_BUILD)/1_synth.v)) <($(call eco_normal,$(ECO_CHECK_BUILD)/1_synth.v)) | head -20; \
		echo "eco_determinism: FAIL $(ECO_CHECK_BUILD)/1_synth.v differs from $(TOP_BUILD)/1_synth.v"; exit 1; \
	fi

# Netlist of the start database, whose names the patch uses
$(ECO_BUILD)/start_database.hash: $(ECO_START_DB) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_START_DB) flow/vidalia_dpc_eco/start_netlist.tcl; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ECO_BUILD)/start_database.v: $(ECO_BUILD)/start_database.hash
	@mkdir -p $(ECO_BUILD)/logs
	ECO_START_DB=$(ECO_START_DB) ECO_START_NETLIST=$@ \
		$(TOP_OPENROAD) -log $(ECO_BUILD)/logs/start_netlist.log flow/vidalia_dpc_eco/start_netlist.tcl
	test -s $@

# Netlist difference and patch
# The script pairs the cells of the changed module, proves the patched
# start module equal to the ECO synthesis with z3, and checks every name
# against the start database. ECO_DIFF_DATABASE may be emptied to run it on
# netlists alone, as the cases in tests/cases/bad_eco_diff are run.
ECO_DIFF_INPUTS = $(ECO_DIFF_START) $(ECO_DIFF_NEW) $(ECO_DIFF_DATABASE) scripts/eco_diff.py

$(ECO_DIFF_REPORTS)/diff.hash: $(ECO_DIFF_START) $(ECO_DIFF_NEW) $(ECO_DIFF_DATABASE) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_DIFF_INPUTS); echo '$(notdir $(ECO_LIBERTY))'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ECO_DIFF_REPORTS)/patch.json: $(ECO_DIFF_REPORTS)/diff.hash
	set -o pipefail; python3 scripts/eco_diff.py --start $(ECO_DIFF_START) --eco $(ECO_DIFF_NEW) \
		$(if $(ECO_DIFF_DATABASE),--database $(ECO_DIFF_DATABASE)) --liberty $(ECO_LIBERTY) \
		--reports $(ECO_DIFF_REPORTS) 2>&1 | tee $(ECO_DIFF_REPORTS)/eco_diff.log
	test -s $@
