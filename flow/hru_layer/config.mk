# Layer partition synthesis

HRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = hru_layer
export DESIGN_NICKNAME = hru_layer
export PLATFORM        = asap7

# Sources
HRU_LAYER_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
  $(HRU_ROOT)/designs/hru_layer.json)
export VERILOG_FILES ?= $(addprefix $(HRU_ROOT)/,$(HRU_LAYER_FILES))
export SDC_FILE           = $(HRU_ROOT)/flow/hru_layer/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corner and threshold voltages
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock adder map (FAx1, HAxp5) gives slow carry chains at the slow corner, so adders go through ABC.
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc

# Hierarchy
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
