# Vidalia-DPC ECO sign-off and reports

ECO_SIGNOFF = build/signoff/$(basename $(notdir $(ECO_CONFIG)))
ECO_OWN = OWN_DIR=build/own-checks-$(ECO_NAME) OWN_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	OWN_TOP_PARASITICS=$(ECO_SIGNOFF)/parasitics OWN_TOP_DB=$(ECO_BUILD)/6_final.odb \
	OWN_TOP_REPORT=$(ECO_SIGNOFF)/report.json OWN_TOP_CHAINS=$(ECO_BUILD)/reports/scan_chains.txt

# Registers whose paths eco-register-paths reports, for example
# 'u_axi_slave/new_flags*'; an ECO that adds none leaves the report out
ECO_REGISTERS ?=
ECO_REPORTS ?= eco-register-paths eco-picture eco-drc-windows

.PHONY: eco-require-config eco-bench eco-signoff eco-release eco-own-checks eco-register-paths eco-drc-windows

# Stop an ECO that has no sign-off configuration
eco-require-config: eco-require-patch
	@if [ ! -f "$(ECO_CONFIG)" ]; then \
		echo "eco: FAIL no sign-off configuration $(ECO_CONFIG); the ECO needs one of its own"; \
		exit 1; \
	fi

# Lock, design and bench on the patched copy
eco-bench: eco-require-config eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/$(ECO_NAME)-bench

# Layout, sign-off, own checks and reports of the ECO top
# Run it on the build of make signoff. The own checks run beside the
# reports once sign-off has written the netlist and parasitics that they
# read. Every part runs even when an earlier one misses, and the exit
# status fails if any part failed.
eco-signoff: eco-require-config
	@status=0; \
	$(MAKE) --no-print-directory eco-final || { echo "eco-signoff: FAIL the ECO did not reach its GDS"; exit 1; }; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_OWN) & own_run=$$!; \
	if [ -n "$(strip $(ECO_REPORTS))" ]; then $(MAKE) --no-print-directory -k $(ECO_REPORTS) || status=1; fi; \
	wait $$own_run || status=1; \
	if [ $$status -ne 0 ]; then echo "eco-signoff: FAIL (see the lines above)"; else echo "eco-signoff: PASS"; fi; \
	exit $$status

eco-release: eco-require-config
	signoff run $(ECO_CONFIG) --release -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF).release

eco-own-checks: eco-require-patch
	$(MAKE) --no-print-directory own-checks $(ECO_OWN)

# Worst setup and hold paths into and out of the new registers
eco-register-paths: eco-require-patch
	@if [ -z "$(strip $(ECO_REGISTERS))" ]; then \
		echo "eco-register-paths: FAIL no registers named; set ECO_REGISTERS or take the report out of ECO_REPORTS"; \
		exit 1; \
	fi
	$(MAKE) --no-print-directory eco-paths $(ECO_OWN) PATHS_REGISTER='$(ECO_REGISTERS)'

# Sign-off's sampled drc windows and the router's check over the ECO area
# The router's check runs on the start top as well, to tell its own
# markers from the ECO's.
eco-drc-windows: eco-require-patch
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_DB=$(ECO_BUILD)/6_final.odb ECO_START=$(ECO_START) ECO_REROUTED=$(ECO_BUILD)/reports/5_patch_rerouted.txt \
		ECO_AREA=$(ECO_BUILD)/reports/eco_area.txt \
		$(TOP_OPENROAD) -log $(ECO_BUILD)/logs/eco_area.log scripts/eco_area.tcl
	python3 scripts/drc_windows.py $(ECO_SIGNOFF)/drc $(ECO_BUILD)/reports/eco_area.txt \
		--out $(ECO_BUILD)/reports/drc_windows.txt
	for database in $(TOP_BUILD)/6_final $(ECO_BUILD)/6_final; do \
		report=area_drc_$$(echo $$database | tr / _); \
		AREA_DB=$$database.odb AREA_FILE=$(ECO_BUILD)/reports/eco_area.txt AREA_REPORT=$(ECO_BUILD)/reports/$$report.rpt \
		$(TOP_OPENROAD) -log $(ECO_BUILD)/logs/$$report.log scripts/eco_area_drc.tcl || exit 1; \
	done
