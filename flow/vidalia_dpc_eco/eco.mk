# Vidalia-DPC ECO source and netlist difference

# ECO on the head top
# There is no default patch. Release 1.1's eco/error_register.patch is part
# of the RTL from release 1.2 on and stays in eco/ only as its record.
ECO_PATCH ?=
ECO_NAME ?= eco
ECO_BUILD ?= build/$(ECO_NAME)
ECO_CONFIG ?= signoff/vidalia_dpc_$(ECO_NAME).toml
ECO_MODULE ?= dpc_axi_slave
ECO_SOURCE = $(ECO_BUILD)/src

# Start layout and synthesis
# The start is the routed top after its timing ECO and before fill, since
# fill and tap cells are start cells too.
ECO_START ?= $(TOP_BUILD)/5_eco.odb
ECO_START_CHAINS ?= $(TOP_BUILD)/reports/scan_chains.txt
ECO_DIFF_START ?= $(TOP_BUILD)/1_synth.v
ECO_DIFF_NEW ?= $(ECO_BUILD)/1_synth.v
ECO_DIFF_DATABASE ?= $(ECO_BUILD)/start_database.v
ECO_DIFF_REPORTS ?= $(ECO_BUILD)/reports
ECO_LIBERTY := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*))

# Folders that every layout stage reads
ECO_ENV = ECO_NAME=$(ECO_NAME) ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_START_CHAINS=$(ECO_START_CHAINS)

.PHONY: eco-source eco-synth eco-diff eco-determinism eco-require-patch
eco-source: $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v
eco-diff: $(ECO_DIFF_REPORTS)/patch.json

# Stop an ECO that names no patch
# Every ECO target reaches the patched copy or the start netlist, and both
# depend on this check. ECO_PLAIN_COPY=1 allows the unpatched copy of
# eco-determinism alone.
eco-require-patch:
	@if [ -z "$(strip $(ECO_PATCH))" ] && [ "$(ECO_PLAIN_COPY)" != 1 ]; then \
		echo "eco: FAIL no patch given; run the ECO targets with ECO_PATCH=eco/NAME.patch (there is no default)"; \
		exit 1; \
	fi
	@if [ -n "$(strip $(ECO_PATCH))" ] && [ ! -f "$(ECO_PATCH)" ]; then \
		echo "eco: FAIL the patch $(ECO_PATCH) does not exist"; \
		exit 1; \
	fi

# Patched copy of the design, bench and cases
# The copy is rewritten only when the content of its inputs changes.
ECO_SOURCE_INPUTS = $(sort $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*')) \
	design.json $(ECO_PATCH) scripts/eco_source.py

$(ECO_BUILD)/source.hash: eco-require-patch FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_SOURCE_INPUTS); echo 'patch $(ECO_PATCH)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ECO_BUILD)/design.json: $(ECO_BUILD)/source.hash
	python3 scripts/eco_source.py --out $(ECO_BUILD) $(if $(ECO_PATCH),--patch $(ECO_PATCH))
	test -s $@

# Synthesis of the copy with the head top's settings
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

# Same recipe on the unpatched design, against the top synthesis
# Yosys keeps absolute source paths in its src attributes, so both netlists
# are compared with the folders above rtl/ taken out of those paths.
ECO_CHECK_BUILD := build/eco0
eco_normal = sed -E 's\#(src = "|\|)[^"|]*/rtl/\#\1rtl/\#g' $(1)

eco-determinism: $(TOP_BUILD)/1_synth.v
	$(MAKE) --no-print-directory ECO_BUILD=$(ECO_CHECK_BUILD) ECO_PATCH= ECO_PLAIN_COPY=1 $(ECO_CHECK_BUILD)/1_synth.v
	@lines=$$(diff $(TOP_BUILD)/1_synth.v $(ECO_CHECK_BUILD)/1_synth.v | grep -c '^<'); \
	if cmp -s <($(call eco_normal,$(TOP_BUILD)/1_synth.v)) <($(call eco_normal,$(ECO_CHECK_BUILD)/1_synth.v)); then \
		echo "eco_determinism: PASS $(ECO_CHECK_BUILD)/1_synth.v equals $(TOP_BUILD)/1_synth.v apart from source paths ($$lines lines differ before they are taken out)"; \
	else \
		diff <($(call eco_normal,$(TOP_BUILD)/1_synth.v)) <($(call eco_normal,$(ECO_CHECK_BUILD)/1_synth.v)) | head -20; \
		echo "eco_determinism: FAIL $(ECO_CHECK_BUILD)/1_synth.v differs from $(TOP_BUILD)/1_synth.v"; exit 1; \
	fi

# Netlist of the start database, whose names the patch uses
$(ECO_BUILD)/start_database.hash: eco-require-patch $(ECO_START) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_START) flow/vidalia_dpc_eco/start_netlist.tcl; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ECO_BUILD)/start_database.v: $(ECO_BUILD)/start_database.hash
	@mkdir -p $(ECO_BUILD)/logs
	ECO_START_DB=$(ECO_START) ECO_START_NETLIST=$@ \
		$(TOP_OPENROAD) -log $(ECO_BUILD)/logs/start_netlist.log flow/vidalia_dpc_eco/start_netlist.tcl
	test -s $@

# Netlist difference and patch
# The script pairs the cells of the changed module, proves the patched
# start module equal to the ECO synthesis with z3, and checks every name
# against the start database. ECO_DIFF_DATABASE may be emptied to run it on
# netlists alone, as eco-cases runs tests/cases/bad_eco_diff.
ECO_DIFF_INPUTS = $(ECO_DIFF_START) $(ECO_DIFF_NEW) $(ECO_DIFF_DATABASE) scripts/eco_diff.py
ECO_DIFF = python3 scripts/eco_diff.py --module $(ECO_MODULE) --prefix $(ECO_NAME) --liberty $(ECO_LIBERTY)

$(ECO_DIFF_REPORTS)/diff.hash: $(ECO_DIFF_START) $(ECO_DIFF_NEW) $(ECO_DIFF_DATABASE) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_DIFF_INPUTS); echo '$(notdir $(ECO_LIBERTY)) $(ECO_MODULE) $(ECO_NAME)'; } >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ECO_DIFF_REPORTS)/patch.json: $(ECO_DIFF_REPORTS)/diff.hash
	set -o pipefail; $(ECO_DIFF) --start $(ECO_DIFF_START) --eco $(ECO_DIFF_NEW) \
		$(if $(ECO_DIFF_DATABASE),--database $(ECO_DIFF_DATABASE)) \
		--reports $(ECO_DIFF_REPORTS) 2>&1 | tee $(ECO_DIFF_REPORTS)/eco_diff.log
	test -s $@

# Bad inputs of the method
# Each case must be refused with its own reason. A case that is accepted,
# or refused for another reason, fails the target. Release 1.1's patch is
# one of them, since the RTL holds it from release 1.2 on. The patch case
# runs the patch stage on the routed head top, so eco-netlist-cases, which
# CI runs, leaves it out.
ECO_CASES := build/eco-cases
eco_case = (mkdir -p $(ECO_CASES); echo "eco_cases: $(1)"; \
	if $(2) >$(ECO_CASES)/$(1).log 2>&1; then echo "eco_cases: FAIL $(1) was accepted"; exit 1; fi; \
	line=$$(grep -m1 -E -- "$(3)" $(ECO_CASES)/$(1).log) || \
		{ tail -n 5 $(ECO_CASES)/$(1).log; echo "eco_cases: FAIL $(1) was refused for another reason"; exit 1; }; \
	echo "eco_cases: PASS $(1) refused: $$line")

.PHONY: eco-cases eco-netlist-cases eco-patch-case
eco-cases:
	@status=0; \
	$(MAKE) --no-print-directory eco-netlist-cases || status=1; \
	$(MAKE) --no-print-directory eco-patch-case || status=1; \
	if [ $$status -ne 0 ]; then echo "eco_cases: FAIL (see the lines above)"; else echo "eco_cases: PASS"; fi; \
	exit $$status

eco-netlist-cases:
	@rm -rf $(ECO_CASES)/no_patch* $(ECO_CASES)/applied_patch* $(ECO_CASES)/other_module* $(ECO_CASES)/port_list*
	@status=0; \
	$(call eco_case,no_patch,$(MAKE) --no-print-directory eco-require-patch ECO_PATCH=,no patch given) || status=1; \
	$(call eco_case,applied_patch,python3 scripts/eco_source.py --out $(ECO_CASES)/applied_patch \
		--patch eco/error_register.patch,is already applied in the design) || status=1; \
	for case in other_module:'1 of 3 points differ' port_list:'port list of dpc_axi_slave differs'; do \
		name=$${case%%:*}; \
		$(call eco_case,$$name,$(ECO_DIFF) --start tests/cases/bad_eco_diff/start.v \
			--eco tests/cases/bad_eco_diff/$$name.v --reports $(ECO_CASES)/$$name,$${case#*:}) || status=1; \
	done; \
	exit $$status

eco-patch-case:
	@rm -rf $(ECO_CASES)/bad_eco_patch*
	@if [ ! -f $(ECO_START) ]; then \
		echo "eco_cases: FAIL bad_eco_patch needs the routed top $(ECO_START); make top-eco builds it"; exit 1; \
	fi
	@$(call eco_case,bad_eco_patch,ECO_NAME=$(ECO_NAME) ECO_BUILD=$(ECO_CASES)/bad_eco_patch ECO_START=$(ECO_START) \
		ECO_START_CHAINS=$(ECO_START_CHAINS) ECO_PATCH_JSON=tests/cases/bad_eco_patch/patch.json \
		$(TOP_OPENROAD) flow/vidalia_dpc_eco/patch.tcl,is left undriven)
