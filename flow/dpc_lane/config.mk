# dpc_lane synthesis

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = dpc_lane
export DESIGN_NICKNAME = dpc_lane
export VERILOG_FILES = $(sort $(wildcard $(LANE_ROOT)/rtl/lane/*.v)) \
                       $(LANE_ROOT)/rtl/common/dpc_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(LANE_ROOT)/rtl
export SDC_FILE = $(LANE_ROOT)/constraints/dpc_lane.func.sdc

# Libraries
# Map at the slow corner. The first flavour gives the flops and clock
# buffers, so LVT leads, and SLVT is left for the logic that needs it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Arithmetic mapping
# Adders go to ABC as plain gates rather than to the platform's full and
# half adder cells, which are slow at the slow corner, and yosys's own
# early ABC pass is skipped in favour of the flow's delay script.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Hierarchy
# Flatten before mapping. Kept modules stop the constant upper bits of the
# carry-save rows at their ports, which left about 1,400 tie cells and a
# third more area than a flat netlist.
export SYNTH_HIERARCHICAL = 0
