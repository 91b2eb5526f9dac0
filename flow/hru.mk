# Top flow

HRU_BUILD := build/hru
HRU_FLOW := flow/hru
HRU_LAYER_PLACED ?= build/hru_layer/4_stitch.odb

# Partition views
# The top is built on the routed partition's views. CI stops the partition at placement, so it sets HRU_VIEWS to
# the folder of views written from the placed partition with an ideal clock.
HRU_VIEWS ?= build/hru_layer/views
HRU_PLACED_VIEWS := build/hru_layer/views_placed
HRU_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

# Runs repeat exactly only at a fixed thread count.
HRU_THREADS := 4

# The platform's list is repeated here with DFFHQx4 added, because the platform overwrites a list set in the
# configuration, and DFFHQx4 has no scan twin. Synthesis maps to LVT and RVT alone, as in the partition, and
# timing repair at placement swaps critical cells to SLVT.
HRU_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
HRU_SYNTH_DONT_USE := $(HRU_DONT_USE) *_ASAP7_75t_SL

HRU_SYNTH_RESULTS := $(HRU_BUILD)/synth/results/asap7/hru/base
HRU_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(HRU_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(HRU_BUILD)/synth \
  VERILOG_FILES="$(abspath $(HRU_RTL))" \
  DONT_USE_CELLS="$(HRU_SYNTH_DONT_USE)" \
  NUM_CORES=$(HRU_THREADS)

HRU_OPENROAD = HRU_BUILD=$(HRU_BUILD) HRU_VIEWS=$(HRU_VIEWS) HRU_SYNTH_RESULTS=$(HRU_SYNTH_RESULTS) \
  openroad -exit -no_init -no_splash -threads $(HRU_THREADS)

HRU_COMMON := $(HRU_FLOW)/settings.tcl $(HRU_FLOW)/libraries.tcl $(HRU_VIEWS)/hru_layer_SS.lib
HRU_VIEW_FILES := $(HRU_VIEWS)/hru_layer.lef $(HRU_VIEWS)/hru_layer_SS.lib $(HRU_VIEWS)/hru_layer_TT.lib \
  $(HRU_VIEWS)/hru_layer_FF.lib

.PHONY: hru-views hru-synth hru-floorplan hru-pdn hru-scan hru-place hru-stitch
.PHONY: hru-early hru-check hru-ci hru-clean

hru-views: $(HRU_VIEW_FILES)
hru-synth: $(HRU_BUILD)/1_synth.v
hru-floorplan: $(HRU_BUILD)/2_floorplan.odb
hru-pdn: $(HRU_BUILD)/3_pdn.odb
hru-scan: $(HRU_BUILD)/3_scan.odb
hru-place: $(HRU_BUILD)/4_stitch.odb
hru-stitch: $(HRU_BUILD)/4_stitch.odb

# Partition views, one session a corner
ifeq ($(HRU_VIEWS),$(HRU_PLACED_VIEWS))
$(HRU_VIEW_FILES) &: $(HRU_LAYER_PLACED) $(HRU_FLOW)/partition_views.tcl
	mkdir -p $(HRU_VIEWS) $(HRU_BUILD)/logs
	for corner in SS TT FF; do \
	  PARTITION_ODB=$(HRU_LAYER_PLACED) VIEWS_CORNER=$$corner VIEWS_DIR=$(HRU_VIEWS) \
	    openroad -exit -no_init -no_splash -threads $(HRU_THREADS) $(HRU_FLOW)/partition_views.tcl \
	    2>&1 | tee $(HRU_BUILD)/logs/views_$$corner.log; \
	done
else
$(HRU_VIEW_FILES) &: $(HRU_LAYER_BUILD)/6_views.done
	test -f $(HRU_VIEWS)/hru_layer.lef
endif

# Synthesis with the partition as a black box
$(HRU_BUILD)/1_synth.v: $(HRU_RTL) design.json $(HRU_FLOW)/config.mk $(HRU_FLOW)/synth_canonicalize.tcl \
    $(HRU_FLOW)/func.sdc
	mkdir -p $(HRU_BUILD)/logs
	$(HRU_ORFS) clean_synth
	$(HRU_ORFS) $(CURDIR)/$(HRU_SYNTH_RESULTS)/1_2_yosys.v
	cp $(HRU_SYNTH_RESULTS)/1_2_yosys.v $@

# Cell count of the spine
$(HRU_BUILD)/1_cells.txt: $(HRU_BUILD)/1_synth.v $(HRU_VIEWS)/hru_layer.lef $(HRU_COMMON) $(HRU_FLOW)/cells.tcl \
    flow/common/count_cells.tcl flow/common/session.tcl
	$(HRU_OPENROAD) $(HRU_FLOW)/cells.tcl 2>&1 | tee $(HRU_BUILD)/logs/1_cells.log
	grep -A20 '^cells ' $(HRU_BUILD)/logs/1_cells.log > $@

# Floorplan, power grid and scan flops
$(HRU_BUILD)/2_floorplan.odb: $(HRU_BUILD)/1_synth.v $(HRU_BUILD)/1_cells.txt $(HRU_VIEWS)/hru_layer.lef \
    $(HRU_FLOW)/floorplan.tcl $(HRU_COMMON)
	$(HRU_OPENROAD) $(HRU_FLOW)/floorplan.tcl 2>&1 | tee $(HRU_BUILD)/logs/2_floorplan.log

$(HRU_BUILD)/3_pdn.odb: $(HRU_BUILD)/2_floorplan.odb $(HRU_FLOW)/pdn.tcl $(HRU_FLOW)/settings.tcl
	$(HRU_OPENROAD) $(HRU_FLOW)/pdn.tcl 2>&1 | tee $(HRU_BUILD)/logs/3_pdn.log

$(HRU_BUILD)/3_scan.odb: $(HRU_BUILD)/3_pdn.odb $(HRU_FLOW)/scan.tcl flow/common/scan.tcl $(HRU_COMMON)
	$(HRU_OPENROAD) $(HRU_FLOW)/scan.tcl 2>&1 | tee $(HRU_BUILD)/logs/3_scan.log

# Placement, timing repair and scan stitching
$(HRU_BUILD)/4_place.odb: $(HRU_BUILD)/3_scan.odb $(HRU_FLOW)/place.tcl $(HRU_FLOW)/boundary.tcl $(HRU_FLOW)/func.sdc \
    flow/common/session.tcl $(HRU_COMMON)
	$(HRU_OPENROAD) $(HRU_FLOW)/place.tcl 2>&1 | tee $(HRU_BUILD)/logs/4_place.log

$(HRU_BUILD)/4_stitch.odb: $(HRU_BUILD)/4_place.odb $(HRU_FLOW)/stitch.tcl flow/common/scan.tcl $(HRU_COMMON)
	$(HRU_OPENROAD) $(HRU_FLOW)/stitch.tcl 2>&1 | tee $(HRU_BUILD)/logs/4_stitch.log

# Checks
hru-early: $(HRU_BUILD)/4_stitch.odb $(HRU_VIEW_FILES)
	$(SIGNOFF) run signoff/hru.toml -D views=$(HRU_VIEWS) --early $(HRU_BUILD)/4_stitch.odb --out build/signoff/hru.early

hru-check: $(HRU_BUILD)/4_stitch.odb
	openroad -exit -no_init -no_splash -threads $(HRU_THREADS) -db $(HRU_BUILD)/4_stitch.odb \
	  scripts/check_top_floorplan.tcl
	FLOW_SETTINGS=$(HRU_FLOW)/settings.tcl openroad -exit -no_init -no_splash -threads $(HRU_THREADS) \
	  -db $(HRU_BUILD)/4_stitch.odb scripts/slvt_share.tcl

hru-ci: hru-early hru-check

hru-clean:
	rm -rf $(HRU_BUILD) $(HRU_PLACED_VIEWS) build/signoff/hru.early
