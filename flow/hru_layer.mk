# Layer partition flow

HRU_LAYER_BUILD := build/hru_layer
HRU_LAYER_FLOW := flow/hru_layer
HRU_LAYER_RTL ?= $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/hru_layer.json)

# The platform's list is repeated here with DFFHQx4 added, because the platform overwrites a list set in the
# configuration, and DFFHQx4 has no scan twin.
HRU_LAYER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT and RVT alone, and timing repair at placement swaps critical cells to SLVT, so that the
# SLVT share stays well under the limit of 25% of cells.
HRU_LAYER_SYNTH_DONT_USE := $(HRU_LAYER_DONT_USE) *_ASAP7_75t_SL

HRU_LAYER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(HRU_LAYER_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(HRU_LAYER_BUILD) \
  RESULTS_DIR=$(CURDIR)/$(HRU_LAYER_BUILD) \
  LOG_DIR=$(CURDIR)/$(HRU_LAYER_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(HRU_LAYER_BUILD)/reports \
  OBJECTS_DIR=$(CURDIR)/$(HRU_LAYER_BUILD)/objects \
  VERILOG_FILES="$(abspath $(HRU_LAYER_RTL))" \
  NUM_CORES=8

HRU_LAYER_RUN = $(HRU_LAYER_ORFS) DONT_USE_CELLS="$(HRU_LAYER_DONT_USE)" \
  RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) run

HRU_LAYER_COMMON := $(HRU_LAYER_FLOW)/settings.tcl flow/common/session.tcl $(HRU_LAYER_FLOW)/func.sdc
SIGNOFF ?= signoff

.PHONY: hru_layer-synth hru_layer-floorplan hru_layer-pdn hru_layer-scan hru_layer-place hru_layer-stitch
.PHONY: hru_layer-early hru_layer-check hru_layer-slvt hru_layer-ci hru_layer-clean

hru_layer-synth: $(HRU_LAYER_BUILD)/1_synth.v
hru_layer-floorplan: $(HRU_LAYER_BUILD)/2_floorplan.odb
hru_layer-pdn: $(HRU_LAYER_BUILD)/3_pdn.odb
hru_layer-scan: $(HRU_LAYER_BUILD)/3_scan.odb
hru_layer-place: $(HRU_LAYER_BUILD)/4_stitch.odb
hru_layer-stitch: $(HRU_LAYER_BUILD)/4_stitch.odb

# Synthesis
$(HRU_LAYER_BUILD)/1_synth.v: $(HRU_LAYER_RTL) designs/hru_layer.json $(HRU_LAYER_FLOW)/config.mk
	mkdir -p $(HRU_LAYER_BUILD)
	$(HRU_LAYER_ORFS) DONT_USE_CELLS="$(HRU_LAYER_SYNTH_DONT_USE)" clean_synth
	$(HRU_LAYER_ORFS) DONT_USE_CELLS="$(HRU_LAYER_SYNTH_DONT_USE)" synth
	$(call HRU_LAYER_RUN,flow/common/count_cells.tcl,1_cells)
	cp $(HRU_LAYER_BUILD)/1_2_yosys.v $@

# Floorplan, power grid and scan flops
$(HRU_LAYER_BUILD)/2_floorplan.odb: $(HRU_LAYER_BUILD)/1_synth.v $(HRU_LAYER_FLOW)/floorplan.tcl \
    $(HRU_LAYER_FLOW)/pins.txt flow/common/pins.tcl flow/common/macros.tcl $(HRU_LAYER_COMMON)
	$(call HRU_LAYER_RUN,$(HRU_LAYER_FLOW)/floorplan.tcl,2_floorplan)

$(HRU_LAYER_BUILD)/3_pdn.odb: $(HRU_LAYER_BUILD)/2_floorplan.odb $(HRU_LAYER_FLOW)/pdn.tcl $(HRU_LAYER_COMMON)
	$(call HRU_LAYER_RUN,$(HRU_LAYER_FLOW)/pdn.tcl,3_pdn)

$(HRU_LAYER_BUILD)/3_scan.odb: $(HRU_LAYER_BUILD)/3_pdn.odb $(HRU_LAYER_FLOW)/scan.tcl flow/common/scan.tcl \
    $(HRU_LAYER_COMMON)
	$(call HRU_LAYER_RUN,$(HRU_LAYER_FLOW)/scan.tcl,3_scan)

# Placement, then scan stitching and timing repair
$(HRU_LAYER_BUILD)/4_place.odb: $(HRU_LAYER_BUILD)/3_scan.odb $(HRU_LAYER_FLOW)/place.tcl $(HRU_LAYER_COMMON)
	$(call HRU_LAYER_RUN,$(HRU_LAYER_FLOW)/place.tcl,4_place)

$(HRU_LAYER_BUILD)/4_stitch.odb: $(HRU_LAYER_BUILD)/4_place.odb $(HRU_LAYER_FLOW)/stitch.tcl flow/common/scan.tcl \
    $(HRU_LAYER_COMMON)
	$(call HRU_LAYER_RUN,$(HRU_LAYER_FLOW)/stitch.tcl,4_stitch)

# Checks
hru_layer-early: $(HRU_LAYER_BUILD)/4_stitch.odb
	$(SIGNOFF) run signoff/hru_layer.toml --early $(HRU_LAYER_BUILD)/4_stitch.odb --out build/signoff/hru_layer.early

hru_layer-check: $(HRU_LAYER_BUILD)/4_stitch.odb
	openroad -exit -no_init -no_splash -threads 8 -db $(HRU_LAYER_BUILD)/4_stitch.odb scripts/check_floorplan.tcl

hru_layer-slvt: $(HRU_LAYER_BUILD)/4_stitch.odb
	openroad -exit -no_init -no_splash -threads 8 -db $(HRU_LAYER_BUILD)/4_stitch.odb scripts/slvt_share.tcl

hru_layer-ci: hru_layer-early hru_layer-check hru_layer-slvt

hru_layer-clean:
	rm -rf $(HRU_LAYER_BUILD) build/signoff/hru_layer.early
