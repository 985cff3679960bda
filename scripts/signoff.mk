# Own sign-off checks

OWN_THREADS := 2
OWN_STA = TMPDIR=/tmp sta -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_OPENROAD = TMPDIR=/tmp openroad -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_DIR ?= build/own-checks
OWN_LOGS = $(OWN_DIR)/logs
OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# Final views of both levels
OWN_TOP_NETLIST ?= build/signoff/vidalia_dpc/layout/final.v
OWN_LANE_NETLIST ?= build/signoff/dpc_lane/layout/final.v
OWN_TOP_PARASITICS ?= build/signoff/vidalia_dpc/parasitics
OWN_LANE_PARASITICS ?= build/signoff/dpc_lane/parasitics
OWN_TOP_DB ?= build/vidalia_dpc/6_final.odb
OWN_LANE_DB ?= build/dpc_lane/6_final.odb
OWN_TOP_REPORT ?= build/signoff/vidalia_dpc/report.json
OWN_LANE_REPORT ?= build/signoff/dpc_lane/report.json
OWN_TOP_CHAINS ?= build/vidalia_dpc/reports/scan_chains.txt
OWN_LANE_CHAINS ?= build/dpc_lane/reports/scan_chains.txt
OWN_CLOCK_TREE_BUILT ?= 1
OWN_LANE_VIEWS ?= build/dpc_lane/views
OWN_LIBERTY ?= $(OWN_DIR)/liberty

OWN_FLAT = TOP_NETLIST=$(OWN_TOP_NETLIST) LANE_NETLIST=$(OWN_LANE_NETLIST) \
	CLOCK_TREE_BUILT=$(OWN_CLOCK_TREE_BUILT)
OWN_SLOW = $(OWN_FLAT) TOP_SPEF=$(OWN_TOP_PARASITICS)/SS.spef LANE_SPEF=$(OWN_LANE_PARASITICS)/SS.spef

# Print the check's own lines and keep the whole log
# The exit status is the tool's, not the filter's.
own_run = (set -o pipefail; mkdir -p $(OWN_LOGS); \
	$(2) 2>&1 | tee $(OWN_LOGS)/$(1).log | grep -E '^([a-z_]+: |FIGURE )')

OWN_TARGETS := flat-timing clock-insertion skew-schedule cell-mix muted-power ir-total scan-shift setup-margins
.PHONY: own-checks $(OWN_TARGETS)

# Flat timing, one session for each corner and mode
flat-timing:
	@status=0; \
	for corner in slow:SS fast:FF; do \
		for mode in func shift; do \
			$(call own_run,flat_timing_$${mode}_$${corner%%:*},FLAT_CORNER=$${corner%%:*} FLAT_MODE=$$mode $(OWN_FLAT) \
				TOP_SPEF=$(OWN_TOP_PARASITICS)/$${corner#*:}.spef LANE_SPEF=$(OWN_LANE_PARASITICS)/$${corner#*:}.spef \
				UNGATED_LIBERTY=$(OWN_LIBERTY) $(OWN_STA) scripts/flat_timing.tcl) || status=1; \
		done; \
	done; \
	exit $$status

# Clock insertion and skew at the slow corner
clock-insertion:
	@$(call own_run,clock_insertion,$(OWN_SLOW) $(OWN_STA) scripts/clock_insertion.tcl)

# Skew schedule, judged at the slow corner with the fast figures beside it
skew-schedule:
	@$(call own_run,skew_schedule_fast,SCHEDULE_CORNER=fast $(OWN_FLAT) \
		TOP_SPEF=$(OWN_TOP_PARASITICS)/FF.spef LANE_SPEF=$(OWN_LANE_PARASITICS)/FF.spef \
		SCHEDULE_FAST=$(OWN_DIR)/skew_schedule_FF.csv $(OWN_STA) scripts/skew_schedule.tcl) && \
	$(call own_run,skew_schedule,$(OWN_SLOW) SCHEDULE_FAST=$(OWN_DIR)/skew_schedule_FF.csv \
		SCHEDULE_CSV=$(OWN_DIR)/skew_schedule.csv SCHEDULE_RST=$(OWN_DIR)/skew_schedule.rst \
		$(OWN_STA) scripts/skew_schedule.tcl)

# Hold buffers, SLVT share and cell count
cell-mix:
	@$(call own_run,cell_mix,LANE_DB=$(OWN_LANE_DB) TOP_DB=$(OWN_TOP_DB) $(OWN_OPENROAD) scripts/cell_mix.tcl)

# The cell-mix check on a top whose flow hold steps alone break the limit
# A report outside own-checks. It passes only when the check fails on the
# hold-buffer share alone while the resizer's holdN buffers stay under it.
OWN_BAD_HOLD = $(OWN_DIR)/bad_hold_buffers
.PHONY: cell-mix-bad
cell-mix-bad:
	@mkdir -p $(OWN_BAD_HOLD) $(OWN_LOGS)
	@BAD_SOURCE_DB=$(OWN_TOP_DB) BAD_LANE_DB=$(OWN_LANE_DB) BAD_DB=$(OWN_BAD_HOLD)/top.odb \
		$(OWN_OPENROAD) tests/cases/bad_hold_buffers/add_hold_buffers.tcl > $(OWN_LOGS)/cell_mix_bad_input.log 2>&1 || \
		{ echo "cell_mix_bad: FAIL the bad top could not be made (see $(OWN_LOGS)/cell_mix_bad_input.log)"; exit 1; }
	@grep '^add_hold_buffers:' $(OWN_LOGS)/cell_mix_bad_input.log
	@! $(call own_run,cell_mix_bad,LANE_DB=$(OWN_LANE_DB) TOP_DB=$(OWN_BAD_HOLD)/top.odb $(OWN_OPENROAD) scripts/cell_mix.tcl) || \
		{ echo "cell_mix_bad: FAIL the check passed the bad top"; exit 1; }
	@log=$(OWN_LOGS)/cell_mix_bad.log; \
	fails=$$(grep -E '^cell_mix: FAIL ' $$log | grep -v -E '^cell_mix: FAIL hold_area ' | grep -c -v SUMMARY); \
	resizer=$$(awk '$$2 == "hold" && $$3 == "step" && $$4 == "hold" {print $$9}' $$log | tr -d '%'); \
	grep -q '^cell_mix: FAIL hold_area ' $$log || { echo "cell_mix_bad: FAIL the check did not fail on hold_area"; exit 1; }; \
	[ "$$fails" = 0 ] || { echo "cell_mix_bad: FAIL the check also failed on something else"; exit 1; }; \
	[ -n "$$resizer" ] && awk -v s="$$resizer" 'BEGIN { exit !(s < 10.0) }' || \
		{ echo "cell_mix_bad: FAIL the resizer's holdN buffers alone are not under 10% ($$resizer)"; exit 1; }; \
	echo "cell_mix_bad: PASS the check failed on hold_area, with the resizer's holdN buffers at $$resizer% of cell area"

# Muted against full-load power from the workload on the final netlists
muted-power:
	@$(call own_run,workload_saif,TOP_NETLIST=$(OWN_TOP_NETLIST) LANE_NETLIST=$(OWN_LANE_NETLIST) \
		POWER_WORK=$(OWN_DIR)/power scripts/workload_saif.sh) && \
	$(call own_run,muted_power,$(OWN_SLOW) POWER_WORK=$(OWN_DIR)/power $(OWN_STA) scripts/muted_power.tcl)

# Static drop of both levels on each rail
ir-total:
	@$(call own_run,ir_total,LANE_REPORT=$(OWN_LANE_REPORT) TOP_REPORT=$(OWN_TOP_REPORT) python3 scripts/ir_total.py)

# Scan shift through every chain of each level
scan-shift:
	@status=0; \
	$(call own_run,scan_shift_lane,LANE_NETLIST=$(OWN_LANE_NETLIST) SCAN_REPORT=$(OWN_LANE_CHAINS) \
		SCAN_WORK=$(OWN_DIR)/scan/dpc_lane scripts/scan_shift.sh dpc_lane) || status=1; \
	$(call own_run,scan_shift_top,TOP_NETLIST=$(OWN_TOP_NETLIST) LANE_NETLIST=$(OWN_LANE_NETLIST) \
		SCAN_REPORT=$(OWN_TOP_CHAINS) SCAN_WORK=$(OWN_DIR)/scan/vidalia_dpc scripts/scan_shift.sh vidalia_dpc) || status=1; \
	exit $$status

# Setup margins over flops and memories at the slow corner, one session for each level and mode
setup-margins:
	@status=0; \
	for level in lane top flat; do \
		for mode in func shift; do \
			$(call own_run,setup_margins_$${level}_$${mode},MARGINS_LEVEL=$$level MARGINS_MODE=$$mode $(OWN_SLOW) \
				LANE_VIEWS=$(OWN_LANE_VIEWS) UNGATED_LIBERTY=$(OWN_LIBERTY) \
				$(OWN_STA) scripts/setup_margins.tcl) || status=1; \
		done; \
	done; \
	echo "setup_margins: SUMMARY $$([ $$status = 0 ] && echo PASS || echo FAIL) over every level and mode"; \
	exit $$status

# Hold through the cells whose fast-corner arcs differ from the slow ones
# A report outside own-checks: the list comes from the kit's Liberty, and
# hold is judged flat at the fast corner in each mode.
OWN_FAST_ARCS ?= $(OWN_DIR)/fast_arcs.txt
.PHONY: fast-arcs
fast-arcs:
	@$(call own_run,liberty_arcs,python3 scripts/liberty_arcs.py $(OWN_FAST_ARCS)) || exit 1; \
	status=0; \
	for mode in func shift; do \
		$(call own_run,fast_arc_hold_$$mode,FLAT_MODE=$$mode FAST_ARCS=$(OWN_FAST_ARCS) $(OWN_FLAT) \
			TOP_SPEF=$(OWN_TOP_PARASITICS)/FF.spef LANE_SPEF=$(OWN_LANE_PARASITICS)/FF.spef \
			UNGATED_LIBERTY=$(OWN_LIBERTY) $(OWN_STA) scripts/fast_arc_hold.tcl) || status=1; \
	done; \
	exit $$status

# Run every check and fail at the end if any failed
own-checks:
	@failed=""; \
	for target in $(OWN_TARGETS); do \
		echo "own-checks: $$target"; \
		$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Worst setup and hold paths into and out of the ERROR register of release 1.1
# A report for the ECO top: run it with that top's netlist and parasitics.
.PHONY: eco-paths
eco-paths:
	@status=0; \
	for corner in slow:SS fast:FF; do \
		for mode in func shift; do \
			$(call own_run,eco_paths_$${mode}_$${corner%%:*},PATHS_CORNER=$${corner%%:*} PATHS_MODE=$$mode $(OWN_FLAT) \
				TOP_SPEF=$(OWN_TOP_PARASITICS)/$${corner#*:}.spef LANE_SPEF=$(OWN_LANE_PARASITICS)/$${corner#*:}.spef \
				UNGATED_LIBERTY=$(OWN_LIBERTY) $(OWN_STA) scripts/eco_paths.tcl) || status=1; \
		done; \
	done; \
	exit $$status

# Muted and full-load power by level and kind
# A report outside own-checks: it reads the activity files and the log that
# muted-power leaves, so run it after that target.
.PHONY: power-split
power-split:
	@$(call own_run,power_split,$(OWN_SLOW) POWER_WORK=$(OWN_DIR)/power POWER_LOG=$(OWN_LOGS)/muted_power.log \
		SPLIT_CSV=$(OWN_DIR)/power_split.csv SPLIT_RST=$(OWN_DIR)/power_split.rst $(OWN_STA) scripts/power_split.tcl)
