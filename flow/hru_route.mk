# Top clock tree, routing and layout

HRU_ROUTE_COMMON := $(HRU_COMMON) $(HRU_VIEW_FILES) $(HRU_FLOW)/corners.tcl $(HRU_FLOW)/clocks.tcl \
  $(HRU_FLOW)/func.sdc flow/common/session.tcl
HRU_LAYER_GDS := build/hru_layer/6_final.gds
HRU_PLATFORM := $(FLOW_HOME)/platforms/asap7
HRU_FINAL_FILES := $(HRU_BUILD)/6_final.odb $(HRU_BUILD)/6_final.def $(HRU_BUILD)/6_final.v $(HRU_BUILD)/6_final.spef

.PHONY: hru-cts hru-grt hru-route hru-eco hru-final hru-modes hru-gds hru-layout hru-clocks hru-signoff

hru-cts: $(HRU_BUILD)/5_1_cts.odb
hru-grt: $(HRU_BUILD)/5_1_grt.odb
hru-route: $(HRU_BUILD)/5_2_route.odb
hru-eco: $(HRU_BUILD)/5_3_eco.odb
hru-modes: $(HRU_BUILD)/6_modes.done
hru-final: $(HRU_BUILD)/6_final.odb
hru-gds: $(HRU_BUILD)/6_final.gds
hru-layout: $(HRU_BUILD)/6_final.gds $(HRU_BUILD)/6_modes.done

# Clock tree, then setup and hold repair at both corners
$(HRU_BUILD)/5_1_cts.odb: $(HRU_BUILD)/4_stitch.odb $(HRU_FLOW)/cts.tcl flow/common/scan.tcl $(HRU_ROUTE_COMMON)
	mkdir -p $(HRU_BUILD)/logs
	$(HRU_OPENROAD) $(HRU_FLOW)/cts.tcl 2>&1 | tee $(HRU_BUILD)/logs/5_1_cts.log

# Global routing, and the tree balanced again on its parasitics
$(HRU_BUILD)/5_1_grt_clock.odb: $(HRU_BUILD)/5_1_cts.odb $(HRU_FLOW)/grt_clock.tcl $(HRU_ROUTE_COMMON)
	$(HRU_OPENROAD) $(HRU_FLOW)/grt_clock.tcl 2>&1 | tee $(HRU_BUILD)/logs/5_1_grt_clock.log

# Repair on global-route parasitics
$(HRU_BUILD)/5_1_grt.odb: $(HRU_BUILD)/5_1_grt_clock.odb $(HRU_FLOW)/grt.tcl $(HRU_ROUTE_COMMON)
	$(HRU_OPENROAD) $(HRU_FLOW)/grt.tcl 2>&1 | tee $(HRU_BUILD)/logs/5_1_grt.log

# Detailed routing, then the keep-out and floorplan check on the routed layout
# The detailed router takes most of the top's run time, so it has more threads than the other stages.
HRU_ROUTE_THREADS := 12

$(HRU_BUILD)/5_2_route.odb: $(HRU_BUILD)/5_1_grt.odb $(HRU_FLOW)/route.tcl scripts/check_top_floorplan.tcl \
    $(HRU_ROUTE_COMMON)
	rm -f $(HRU_BUILD)/5_2_route_failed.odb
	$(HRU_OPENROAD:$(HRU_THREADS)=$(HRU_ROUTE_THREADS)) $(HRU_FLOW)/route.tcl 2>&1 \
	  | tee $(HRU_BUILD)/logs/5_2_route.log
	openroad -exit -no_init -no_splash -threads $(HRU_THREADS) -db $@ scripts/check_top_floorplan.tcl \
	  2>&1 | tee $(HRU_BUILD)/logs/5_2_check.log || { rm -f $@; exit 1; }

# Repair slew, setup and hold on the extracted parasitics of the routed layout, and route the change
$(HRU_BUILD)/5_3_eco.odb: $(HRU_BUILD)/5_2_route.odb $(HRU_FLOW)/eco.tcl $(HRU_FLOW)/eco_apply.tcl $(HRU_ROUTE_COMMON)
	$(HRU_OPENROAD) $(HRU_FLOW)/eco.tcl 2>&1 | tee $(HRU_BUILD)/logs/5_3_eco.log
	$(HRU_OPENROAD) $(HRU_FLOW)/eco_apply.tcl 2>&1 | tee $(HRU_BUILD)/logs/5_3_eco_apply.log
	openroad -exit -no_init -no_splash -threads $(HRU_THREADS) -db $@ scripts/check_top_floorplan.tcl \
	  2>&1 | tee $(HRU_BUILD)/logs/5_3_check.log || { rm -f $@; exit 1; }

# Final database, DEF, netlist and parasitics
$(HRU_FINAL_FILES) &: $(HRU_BUILD)/5_3_eco.odb $(HRU_FLOW)/finish.tcl $(HRU_ROUTE_COMMON)
	$(HRU_OPENROAD) $(HRU_FLOW)/finish.tcl 2>&1 | tee $(HRU_BUILD)/logs/6_final.log

# Final timing in each mode, read as sign-off reads it
$(HRU_BUILD)/6_modes.done: $(HRU_FINAL_FILES) $(HRU_FLOW)/modes.tcl $(HRU_FLOW)/shift.sdc
	for mode in func shift; do \
	  REPORT_MODE=$$mode $(HRU_OPENROAD) $(HRU_FLOW)/modes.tcl 2>&1 | tee $(HRU_BUILD)/logs/6_modes_$$mode.log; \
	done
	touch $@

# Stream the GDS with the partition's own GDS and the cells' GDS merged in
# The generated .lyt finds its LEFs relative to the DEF's folder, so the DEF is streamed where it lies. The
# kit has no GDS for the fakeram macros, which stay empty inside the partition, as in its own GDS.
$(HRU_BUILD)/6_final.gds: $(HRU_BUILD)/6_final.def $(HRU_LAYER_GDS) $(HRU_VIEWS)/hru_layer.lef scripts/check_gds.py
	mkdir -p $(HRU_BUILD)/objects
	cp $(HRU_PLATFORM)/lef/asap7_tech_1x_201209.lef $(HRU_BUILD)/objects/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(HRU_PLATFORM)/KLayout/asap7.lyt \
	  --output $(HRU_BUILD)/objects/klayout.lyt --reference-dir $(HRU_BUILD) \
	  --lef-files $(HRU_BUILD)/objects/klayout_tech.lef \
	    $(foreach vt,L R SL,$(HRU_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(HRU_VIEWS)/hru_layer.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=hru -rd in_def=$(HRU_BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(HRU_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(HRU_LAYER_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(HRU_BUILD)/6_final_stream.gds -rd tech_file=$(HRU_BUILD)/objects/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(HRU_BUILD)/logs/6_gds.log
	! grep -q '\[ERROR\]' $(HRU_BUILD)/logs/6_gds.log
	klayout -zz -rd gds=$(HRU_BUILD)/6_final_stream.gds -r scripts/check_gds.py 2>&1 | tee $(HRU_BUILD)/logs/6_gds_check.log
	mv $(HRU_BUILD)/6_final_stream.gds $@

# Clock arrivals on the final layout
hru-clocks: $(HRU_FINAL_FILES) scripts/clock_report.tcl
	HRU_BUILD=$(HRU_BUILD) HRU_VIEWS=$(HRU_VIEWS) CLOCK_ODB=$(HRU_BUILD)/6_final.odb \
	  CLOCK_SPEF=$(HRU_BUILD)/6_final.spef openroad -exit -no_init -no_splash -threads $(HRU_THREADS) \
	  scripts/clock_report.tcl 2>&1 | tee $(HRU_BUILD)/logs/6_clocks.log

# Sign-off of the routed top
hru-signoff: $(HRU_BUILD)/6_final.gds $(HRU_BUILD)/6_modes.done $(HRU_LAYER_GDS)
	$(SIGNOFF) run signoff/hru.toml --out build/signoff/hru.full
