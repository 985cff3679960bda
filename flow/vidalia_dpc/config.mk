# Vidalia-DPC top, synthesis settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = vidalia_dpc
export DESIGN_NICKNAME = vidalia_dpc
export PLATFORM = asap7

# Sources
# The lane RTL is read so that its ports are known, and then kept as a
# black box, because the lane is hardened once and placed eight times.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(PROJECT_DIR)/constraints/vidalia_dpc.func.sdc
export SYNTH_BLACKBOXES = dpc_lane

# Table memories
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# Libraries
# LVT comes first, so flops, clock buffers and tie cells are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock adder map gives slow carry chains at this clock, so ABC maps
# the adders itself.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Hierarchy
# Every module is kept, so that the floorplan can find the T1, T2, pointer,
# configuration and T3 logic by instance name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
