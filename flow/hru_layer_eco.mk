# Layer partition with the hit cap

HRU_LAYER_ECO_BUILD := build/hru_layer_eco
HRU_LAYER_ECO_VIEWS := $(HRU_LAYER_ECO_BUILD)/views
HRU_LAYER_ECO_SOURCE := build/eco/src
HRU_LAYER_ECO_THREADS := 4
HRU_LAYER_ECO_ROUTE_THREADS := 8

# The patched sources exist only once eco-source has run, so the list is read when a recipe needs it.
HRU_LAYER_ECO_RTL = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
  $(HRU_LAYER_ECO_SOURCE)/designs/hru_layer.json)

HRU_LAYER_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(HRU_LAYER_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(HRU_LAYER_ECO_BUILD) \
  RESULTS_DIR=$(CURDIR)/$(HRU_LAYER_ECO_BUILD) \
  LOG_DIR=$(CURDIR)/$(HRU_LAYER_ECO_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(HRU_LAYER_ECO_BUILD)/reports \
  OBJECTS_DIR=$(CURDIR)/$(HRU_LAYER_ECO_BUILD)/objects \
  VERILOG_FILES="$(abspath $(HRU_LAYER_ECO_RTL))" \
  NUM_CORES=$(HRU_LAYER_ECO_THREADS)

HRU_LAYER_ECO_RUN = $(HRU_LAYER_ECO_ORFS) DONT_USE_CELLS="$(HRU_LAYER_DONT_USE)" \
  RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) run

HRU_LAYER_ECO_FROZEN := $(addprefix $(HRU_LAYER_BUILD)/,1_synth.v 6_final.odb 6_final.v 6_final.spef views/hru_layer.lef)
HRU_LAYER_ECO_VIEW_FILES := $(addprefix $(HRU_LAYER_ECO_VIEWS)/,hru_layer.lef hru_layer_SS.lib hru_layer_TT.lib \
  hru_layer_FF.lib)
HRU_LAYER_ECO_FINAL_FILES := $(addprefix $(HRU_LAYER_ECO_BUILD)/6_final.,odb def v spef)
HRU_LAYER_ECO_SCAN_LOGS := $(addprefix $(HRU_LAYER_ECO_BUILD)/scan_logs/,3_scan.log 4_stitch.log 5_1_cts.log)
HRU_LAYER_ECO_COMMON := $(HRU_LAYER_FLOW)/settings.tcl $(HRU_LAYER_FLOW)/corners.tcl flow/common/session.tcl \
  $(HRU_LAYER_FLOW)/func.sdc

HRU_LAYER_ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
HRU_LAYER_ECO_LEFS := $(foreach vt,L R SL,$(HRU_LAYER_ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(HRU_LAYER_ECO_PLATFORM)/lef/fakeram7_256x32.lef $(HRU_LAYER_ECO_PLATFORM)/lef/fakeram_256x128.lef
HRU_LAYER_ECO_LIBERTY = $(wildcard $(foreach kind,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,\
  $(HRU_LAYER_ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_2*.lib.gz)))

.PHONY: hru_layer_eco-synth hru_layer_eco-patch hru_layer_eco-route hru_layer_eco-final hru_layer_eco-gds
.PHONY: hru_layer_eco-views hru_layer_eco-signoff hru_layer_eco-clean FORCE

hru_layer_eco-synth: $(HRU_LAYER_ECO_BUILD)/1_synth.v
hru_layer_eco-patch: $(HRU_LAYER_ECO_BUILD)/5_0_patch.tcl
hru_layer_eco-route: $(HRU_LAYER_ECO_BUILD)/5_2_route.odb
hru_layer_eco-final: $(HRU_LAYER_ECO_BUILD)/6_final.odb
hru_layer_eco-gds: $(HRU_LAYER_ECO_BUILD)/6_final.gds
hru_layer_eco-views: $(HRU_LAYER_ECO_VIEW_FILES)

# Synthesis of the patched RTL, with the frozen partition's configuration and cell lists
$(HRU_LAYER_ECO_BUILD)/1_synth.v: $(HRU_LAYER_ECO_SOURCE)/design.json $(HRU_LAYER_FLOW)/config.mk
	mkdir -p $(HRU_LAYER_ECO_BUILD)
	$(HRU_LAYER_ECO_ORFS) DONT_USE_CELLS="$(HRU_LAYER_SYNTH_DONT_USE)" clean_synth
	$(HRU_LAYER_ECO_ORFS) DONT_USE_CELLS="$(HRU_LAYER_SYNTH_DONT_USE)" synth
	$(call HRU_LAYER_ECO_RUN,flow/common/count_cells.tcl,1_cells)
	cp $(HRU_LAYER_ECO_BUILD)/1_2_yosys.v $@

# Track the frozen partition by content
# Its files are copied in from another build and keep that build's time stamps, which may be older than the
# change's own files. They must exist first, because the release builds the change beside the frozen partition.
# The release's steps run side by side and each one runs this rule, so the scratch file carries the shell's
# process number.
$(HRU_LAYER_ECO_BUILD)/frozen.sum: FORCE | $(HRU_LAYER_BUILD)/6_final.odb $(HRU_LAYER_BUILD)/6_views.done
	mkdir -p $(HRU_LAYER_ECO_BUILD)
	new=$@.new.$$$$; sha256sum $(HRU_LAYER_ECO_FROZEN) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

# Copy the frozen database and its extraction
$(HRU_LAYER_ECO_BUILD)/5_0_frozen.odb $(HRU_LAYER_ECO_BUILD)/5_0_frozen.spef &: $(HRU_LAYER_ECO_BUILD)/frozen.sum
	cp $(HRU_LAYER_BUILD)/6_final.odb $(HRU_LAYER_ECO_BUILD)/5_0_frozen.odb
	cp $(HRU_LAYER_BUILD)/6_final.spef $(HRU_LAYER_ECO_BUILD)/5_0_frozen.spef

# Compare the two syntheses and list the cells and connections of the patch
$(HRU_LAYER_ECO_BUILD)/5_0_patch.tcl: $(HRU_LAYER_ECO_BUILD)/1_synth.v $(HRU_LAYER_ECO_BUILD)/frozen.sum \
    flow/common/eco_cones.py
	mkdir -p $(HRU_LAYER_ECO_BUILD)/logs
	python3 flow/common/eco_cones.py --top hru_layer --frozen-synth $(HRU_LAYER_BUILD)/1_synth.v --patched-synth $< \
	  --frozen-netlist $(HRU_LAYER_BUILD)/6_final.v --inserted 'scan_out*' \
	  $(addprefix --lef ,$(HRU_LAYER_ECO_LEFS)) $(addprefix --liberty ,$(HRU_LAYER_ECO_LIBERTY)) \
	  --out $@.new 2>&1 | tee $(HRU_LAYER_ECO_BUILD)/logs/5_0_patch.log
	mv $@.new $@

# Patch, place and repair the change on the frozen layout, and route it globally
$(HRU_LAYER_ECO_BUILD)/5_1_eco.odb $(HRU_LAYER_ECO_SCAN_LOGS) &: $(HRU_LAYER_ECO_BUILD)/5_0_frozen.odb \
    $(HRU_LAYER_ECO_BUILD)/5_0_patch.tcl $(HRU_LAYER_FLOW)/eco.tcl flow/common/scan.tcl $(HRU_LAYER_ECO_COMMON)
	rm -rf $(HRU_LAYER_ECO_BUILD)/5_1_eco.odb $(HRU_LAYER_ECO_BUILD)/scan_logs
	ECO_PATCH=$(CURDIR)/$(HRU_LAYER_ECO_BUILD)/5_0_patch.tcl $(call HRU_LAYER_ECO_RUN,$(HRU_LAYER_FLOW)/eco.tcl,5_1_eco) \
	  || { rm -rf $(HRU_LAYER_ECO_BUILD)/5_1_eco.odb $(HRU_LAYER_ECO_BUILD)/scan_logs; exit 1; }

# Route the partition in detail from the change's global routes and the untouched nets' wires, and check the
# routes as sign-off does
# The router has more threads than the other stages, as in the frozen partition's routing.
$(HRU_LAYER_ECO_BUILD)/5_2_route.odb: $(HRU_LAYER_ECO_BUILD)/5_1_eco.odb $(HRU_LAYER_FLOW)/eco_route.tcl \
    $(HRU_LAYER_FLOW)/eco_markers.tcl $(HRU_LAYER_ECO_COMMON)
	rm -f $@ $(HRU_LAYER_ECO_BUILD)/5_2_route_failed.odb
	$(call HRU_LAYER_ECO_RUN,$(HRU_LAYER_FLOW)/eco_route.tcl,5_2_route) NUM_CORES=$(HRU_LAYER_ECO_ROUTE_THREADS) \
	  || { rm -f $@; exit 1; }
	$(call HRU_LAYER_ECO_RUN,$(HRU_LAYER_FLOW)/eco_markers.tcl,5_2_markers) || { rm -f $@; exit 1; }

# Final database, DEF, netlist and parasitics
$(HRU_LAYER_ECO_FINAL_FILES) &: $(HRU_LAYER_ECO_BUILD)/5_2_route.odb $(HRU_LAYER_FLOW)/finish.tcl $(HRU_LAYER_ECO_COMMON)
	$(call HRU_LAYER_ECO_RUN,$(HRU_LAYER_FLOW)/finish.tcl,6_final)

# Stream the GDS from the DEF's own folder, as for the frozen partition
$(HRU_LAYER_ECO_BUILD)/6_final.gds: $(HRU_LAYER_ECO_BUILD)/6_final.odb
	$(HRU_LAYER_ECO_ORFS) do-gds 2>&1 | tee $(HRU_LAYER_ECO_BUILD)/logs/6_gds.log
	! grep -q '\[ERROR\]' $(HRU_LAYER_ECO_BUILD)/logs/6_gds.log

# Views, one session a corner
# The top reuses its frozen cells and wires only while the abstract is the frozen one, so any other abstract
# fails here.
$(HRU_LAYER_ECO_VIEW_FILES) &: $(HRU_LAYER_ECO_FINAL_FILES) $(HRU_LAYER_FLOW)/views.tcl $(HRU_LAYER_FLOW)/views.sdc \
    $(HRU_LAYER_ECO_BUILD)/frozen.sum
	mkdir -p $(HRU_LAYER_ECO_VIEWS)
	for corner in SS TT FF; do \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(HRU_LAYER_ECO_VIEWS) \
	    $(HRU_LAYER_ECO_ORFS) RUN_SCRIPT=$(CURDIR)/$(HRU_LAYER_FLOW)/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner run \
	    || exit 1; \
	done
	cmp $(HRU_LAYER_BUILD)/views/hru_layer.lef $(HRU_LAYER_ECO_VIEWS)/hru_layer.lef \
	  || { echo "hru_layer_eco: the abstract differs from the frozen one"; rm -f $(HRU_LAYER_ECO_VIEW_FILES); exit 1; }
	echo "hru_layer_eco: the abstract equals the frozen one"

# Sign-off of the changed partition
hru_layer_eco-signoff: eco-source $(HRU_LAYER_ECO_BUILD)/6_final.gds $(HRU_LAYER_ECO_VIEW_FILES)
	$(SIGNOFF) run signoff/hru_layer_eco.toml --out build/signoff/hru_layer_eco

hru_layer_eco-clean:
	rm -rf $(HRU_LAYER_ECO_BUILD) build/signoff/hru_layer_eco
