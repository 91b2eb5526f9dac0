# Top with the hit-cap partition

HRU_ECO_BUILD := build/hru_eco
HRU_ECO_VIEWS := build/hru_layer_eco/views
HRU_ECO_LAYER_GDS := build/hru_layer_eco/6_final.gds
HRU_ECO_VIEW_FILES := $(HRU_ECO_VIEWS)/hru_layer.lef $(HRU_ECO_VIEWS)/hru_layer_SS.lib $(HRU_ECO_VIEWS)/hru_layer_TT.lib \
  $(HRU_ECO_VIEWS)/hru_layer_FF.lib
HRU_ECO_FINAL_FILES := $(HRU_ECO_BUILD)/6_final.odb $(HRU_ECO_BUILD)/6_final.def $(HRU_ECO_BUILD)/6_final.v \
  $(HRU_ECO_BUILD)/6_final.spef
HRU_ECO_COMMON := $(HRU_FLOW)/settings.tcl $(HRU_FLOW)/corners.tcl $(HRU_FLOW)/clocks.tcl $(HRU_FLOW)/func.sdc \
  flow/common/session.tcl $(HRU_ECO_VIEW_FILES)

HRU_ECO_OPENROAD = HRU_BUILD=$(HRU_ECO_BUILD) HRU_VIEWS=$(HRU_ECO_VIEWS) \
  openroad -exit -no_init -no_splash -threads $(HRU_THREADS)

.PHONY: hru_eco-start hru_eco-repair hru_eco-final hru_eco-modes hru_eco-gds hru_eco-layout hru_eco-clocks
.PHONY: hru_eco-signoff hru_eco-clean

hru_eco-start: $(HRU_ECO_BUILD)/5_2_route.odb
hru_eco-repair: $(HRU_ECO_BUILD)/5_3_eco.odb
hru_eco-final: $(HRU_ECO_BUILD)/6_final.odb
hru_eco-modes: $(HRU_ECO_BUILD)/6_modes.done
hru_eco-gds: $(HRU_ECO_BUILD)/6_final.gds
hru_eco-layout: $(HRU_ECO_BUILD)/6_final.gds $(HRU_ECO_BUILD)/6_modes.done

# Start from the frozen top's routed database
# The top's cells and wires stay as they are only while the partition's abstract is the frozen one, so any
# difference in outline, pins or blockages stops the build here. The copy takes the name that the repair scripts
# read, and the clock tree's branches come along for the repair's balance.
$(HRU_ECO_BUILD)/5_2_route.odb: $(HRU_BUILD)/6_final.odb $(HRU_VIEWS)/hru_layer.lef $(HRU_ECO_VIEWS)/hru_layer.lef
	mkdir -p $(HRU_ECO_BUILD)/logs
	cmp $(HRU_VIEWS)/hru_layer.lef $(HRU_ECO_VIEWS)/hru_layer.lef \
	  || { echo "hru_eco: the partition's abstract has changed, so the frozen top cannot be reused"; exit 1; }
	cp $(HRU_BUILD)/5_1_cts_branches.tcl $(HRU_ECO_BUILD)/5_1_cts_branches.tcl
	cp $(HRU_BUILD)/6_final.odb $@
	echo "hru_eco: starting from $(HRU_BUILD)/6_final.odb"

# Time the top on the new views, and swap threshold voltages where it misses
# The clock tree is kept as the frozen top's change balanced it (HRU_KEEP_TREE), and only failing paths are
# touched, so a top that meets timing on the new views comes out unchanged, with an empty list of swaps in
# 5_3_eco_swaps.tcl.
$(HRU_ECO_BUILD)/5_3_eco.odb: $(HRU_ECO_BUILD)/5_2_route.odb $(HRU_FLOW)/eco.tcl $(HRU_FLOW)/eco_apply.tcl \
    $(HRU_ECO_COMMON)
	HRU_KEEP_TREE=1 $(HRU_ECO_OPENROAD) $(HRU_FLOW)/eco.tcl 2>&1 | tee $(HRU_ECO_BUILD)/logs/5_3_eco.log
	$(HRU_ECO_OPENROAD) $(HRU_FLOW)/eco_apply.tcl 2>&1 | tee $(HRU_ECO_BUILD)/logs/5_3_eco_apply.log
	openroad -exit -no_init -no_splash -threads $(HRU_THREADS) -db $@ scripts/check_top_floorplan.tcl \
	  2>&1 | tee $(HRU_ECO_BUILD)/logs/5_3_check.log || { rm -f $@; exit 1; }
	echo "hru_eco: $$(grep -c '^swap ' $(HRU_ECO_BUILD)/5_3_eco_swaps.tcl || true) swaps, listed in" \
	  "$(HRU_ECO_BUILD)/5_3_eco_swaps.tcl"

# Final database, DEF, netlist and parasitics
$(HRU_ECO_FINAL_FILES) &: $(HRU_ECO_BUILD)/5_3_eco.odb $(HRU_FLOW)/finish.tcl $(HRU_ECO_COMMON)
	$(HRU_ECO_OPENROAD) $(HRU_FLOW)/finish.tcl 2>&1 | tee $(HRU_ECO_BUILD)/logs/6_final.log

# Final timing in each mode
$(HRU_ECO_BUILD)/6_modes.done: $(HRU_ECO_FINAL_FILES) $(HRU_FLOW)/modes.tcl $(HRU_FLOW)/shift.sdc
	for mode in func shift; do \
	  REPORT_MODE=$$mode $(HRU_ECO_OPENROAD) $(HRU_FLOW)/modes.tcl 2>&1 | tee $(HRU_ECO_BUILD)/logs/6_modes_$$mode.log; \
	done
	grep -H '^Corner' $(HRU_ECO_BUILD)/reports/6_final_func_timing.rpt $(HRU_ECO_BUILD)/reports/6_final_shift_timing.rpt
	touch $@

# Stream the GDS with the new partition's GDS merged in
# The DEF is streamed from its own folder, for the reason given at the frozen top's rule.
$(HRU_ECO_BUILD)/6_final.gds: $(HRU_ECO_BUILD)/6_final.def $(HRU_ECO_LAYER_GDS) $(HRU_ECO_VIEWS)/hru_layer.lef \
    scripts/check_gds.py
	mkdir -p $(HRU_ECO_BUILD)/objects
	cp $(HRU_PLATFORM)/lef/asap7_tech_1x_201209.lef $(HRU_ECO_BUILD)/objects/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(HRU_PLATFORM)/KLayout/asap7.lyt \
	  --output $(HRU_ECO_BUILD)/objects/klayout.lyt --reference-dir $(HRU_ECO_BUILD) \
	  --lef-files $(HRU_ECO_BUILD)/objects/klayout_tech.lef \
	    $(foreach vt,L R SL,$(HRU_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(HRU_ECO_VIEWS)/hru_layer.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=hru -rd in_def=$(HRU_ECO_BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(HRU_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(HRU_ECO_LAYER_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(HRU_ECO_BUILD)/6_final_stream.gds \
	  -rd tech_file=$(HRU_ECO_BUILD)/objects/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(HRU_ECO_BUILD)/logs/6_gds.log
	! grep -q '\[ERROR\]' $(HRU_ECO_BUILD)/logs/6_gds.log
	klayout -zz -rd gds=$(HRU_ECO_BUILD)/6_final_stream.gds -r scripts/check_gds.py 2>&1 \
	  | tee $(HRU_ECO_BUILD)/logs/6_gds_check.log
	mv $(HRU_ECO_BUILD)/6_final_stream.gds $@

# Clock arrivals on the final layout, with the new partition's insertion delay
hru_eco-clocks: $(HRU_ECO_FINAL_FILES) scripts/clock_report.tcl
	HRU_BUILD=$(HRU_ECO_BUILD) HRU_VIEWS=$(HRU_ECO_VIEWS) CLOCK_ODB=$(HRU_ECO_BUILD)/6_final.odb \
	  CLOCK_SPEF=$(HRU_ECO_BUILD)/6_final.spef openroad -exit -no_init -no_splash -threads $(HRU_THREADS) \
	  scripts/clock_report.tcl 2>&1 | tee $(HRU_ECO_BUILD)/logs/6_clocks.log

# Sign-off of the top with the new partition
hru_eco-signoff: eco-source $(HRU_ECO_BUILD)/6_final.gds $(HRU_ECO_BUILD)/6_modes.done $(HRU_ECO_LAYER_GDS)
	$(SIGNOFF) run signoff/hru_eco.toml --out build/signoff/hru_eco

hru_eco-clean:
	rm -rf $(HRU_ECO_BUILD) build/signoff/hru_eco
