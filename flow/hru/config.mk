# Top synthesis

HRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = hru
export DESIGN_NICKNAME = hru
export PLATFORM        = asap7

# Sources
export VERILOG_FILES ?= $(addprefix $(HRU_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HRU_ROOT)/design.json))
export SDC_FILE           = $(HRU_ROOT)/flow/hru/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Layer partition
# The partition is hardened on its own and placed eight times, so the top maps only the spine around it.
export SYNTH_BLACKBOXES      = hru_layer
export SYNTH_CANONICALIZE_TCL = $(HRU_ROOT)/flow/hru/synth_canonicalize.tcl

# Memories
# The partition's sources are read with the top's, and their SRAM wrappers name the fakeram macros, which the
# front end must know although the partition is a black box here.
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
