# Layer partition clock tree, routing and views

HRU_LAYER_ROUTE_COMMON := $(HRU_LAYER_COMMON) $(HRU_LAYER_FLOW)/corners.tcl
HRU_LAYER_VIEWS := $(HRU_LAYER_BUILD)/views

.PHONY: hru_layer-cts hru_layer-route hru_layer-final hru_layer-gds hru_layer-views hru_layer-signoff

hru_layer-cts: $(HRU_LAYER_BUILD)/5_1_cts.odb
hru_layer-route: $(HRU_LAYER_BUILD)/5_2_route.odb
hru_layer-final: $(HRU_LAYER_BUILD)/6_final.odb
hru_layer-gds: $(HRU_LAYER_BUILD)/6_final.gds
hru_layer-views: $(HRU_LAYER_BUILD)/6_views.done

# Clock tree
$(HRU_LAYER_BUILD)/5_1_cts.odb: $(HRU_LAYER_BUILD)/4_stitch.odb $(HRU_LAYER_FLOW)/cts.tcl flow/common/scan.tcl \
    $(HRU_LAYER_ROUTE_COMMON)
	$(call HRU_LAYER_RUN,$(HRU_LAYER_FLOW)/cts.tcl,5_1_cts)

# Global and detailed routing, then fill
$(HRU_LAYER_BUILD)/5_2_route.odb: $(HRU_LAYER_BUILD)/5_1_cts.odb $(HRU_LAYER_FLOW)/route.tcl $(HRU_LAYER_ROUTE_COMMON)
	$(call HRU_LAYER_RUN,$(HRU_LAYER_FLOW)/route.tcl,5_2_route)

# Final database, DEF, netlist and parasitics
$(HRU_LAYER_BUILD)/6_final.odb: $(HRU_LAYER_BUILD)/5_2_route.odb $(HRU_LAYER_FLOW)/finish.tcl $(HRU_LAYER_ROUTE_COMMON)
	$(call HRU_LAYER_RUN,$(HRU_LAYER_FLOW)/finish.tcl,6_final)

# Stream the GDS from the DEF's own folder, because the generated .lyt finds its LEFs relative to it
$(HRU_LAYER_BUILD)/6_final.gds: $(HRU_LAYER_BUILD)/6_final.odb
	$(HRU_LAYER_ORFS) do-gds 2>&1 | tee $(HRU_LAYER_BUILD)/logs/6_gds.log
	! grep -q '\[ERROR\]' $(HRU_LAYER_BUILD)/logs/6_gds.log

# Views, one session a corner
# The top's flow also has a rule for these files, written from the placed partition, so this one ends in a
# stamp of its own.
$(HRU_LAYER_BUILD)/6_views.done: $(HRU_LAYER_BUILD)/6_final.odb $(HRU_LAYER_FLOW)/views.tcl $(HRU_LAYER_FLOW)/views.sdc
	mkdir -p $(HRU_LAYER_VIEWS)
	for corner in SS TT FF; do \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(HRU_LAYER_VIEWS) \
	    $(HRU_LAYER_ORFS) RUN_SCRIPT=$(CURDIR)/$(HRU_LAYER_FLOW)/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner run \
	    || exit 1; \
	done
	touch $@

# Sign-off of the routed partition
hru_layer-signoff: $(HRU_LAYER_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/hru_layer.toml --out build/signoff/hru_layer.full
