# Hand-off views of both levels

HANDOFF := build/handoff
HANDOFF_CELL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HRU_THREADS)

.PHONY: views hru-views-final

views: $(HANDOFF)/hru_layer.done $(HANDOFF)/hru.done

# Write one mode's resolved constraints
# $(1) folder, $(2) database, $(3) SPEF, $(4) extra libraries, $(5) constraint files, $(6) mode, $(7) SCAN_CASE
HANDOFF_SDC = SDC_ODB=$(2) SDC_SPEF=$(3) SDC_LIBS="$(4)" SDC_FILES="$(5)" SDC_OUT=$(1)/$(6).sdc SCAN_CASE=$(7) \
  $(HANDOFF_OPENROAD) flow/common/write_sdc.tcl 2>&1 | tee $(1)/$(6)_sdc.log

# Layer partition
$(HANDOFF)/hru_layer.done: $(HRU_LAYER_BUILD)/6_views.done $(HRU_LAYER_BUILD)/6_final.gds flow/common/write_sdc.tcl \
    flow/common/pin_order.tcl $(HRU_LAYER_FLOW)/func.sdc $(HRU_LAYER_FLOW)/shift.sdc
	rm -rf $(HANDOFF)/hru_layer
	mkdir -p $(HANDOFF)/hru_layer
	cp $(HRU_LAYER_BUILD)/6_final.gds $(HRU_LAYER_BUILD)/6_final.v $(HRU_LAYER_BUILD)/6_final.spef $(HANDOFF)/hru_layer/
	cp $(HRU_LAYER_VIEWS)/hru_layer.lef $(HRU_LAYER_VIEWS)/hru_layer_SS.lib $(HRU_LAYER_VIEWS)/hru_layer_TT.lib \
	  $(HRU_LAYER_VIEWS)/hru_layer_FF.lib $(HANDOFF)/hru_layer/
	PIN_ORDER=$(HANDOFF)/hru_layer/pins.csv $(HANDOFF_OPENROAD) -db $(HRU_LAYER_BUILD)/6_final.odb flow/common/pin_order.tcl
	$(call HANDOFF_SDC,$(HANDOFF)/hru_layer,$(HRU_LAYER_BUILD)/6_final.odb,$(HRU_LAYER_BUILD)/6_final.spef,$(HANDOFF_CELL_LIBS),$(HRU_LAYER_FLOW)/func.sdc,func,1)
	$(call HANDOFF_SDC,$(HANDOFF)/hru_layer,$(HRU_LAYER_BUILD)/6_final.odb,$(HRU_LAYER_BUILD)/6_final.spef,$(HANDOFF_CELL_LIBS),$(HRU_LAYER_FLOW)/shift.sdc,shift,1)
	test -s $(HANDOFF)/hru_layer/func.sdc
	test -s $(HANDOFF)/hru_layer/shift.sdc
	touch $@

# Top views, one session a corner
hru-views-final: $(HRU_BUILD)/views/hru.lef

$(HRU_BUILD)/views/hru.lef: $(HRU_BUILD)/6_final.odb $(HRU_FLOW)/views.tcl $(HRU_FLOW)/views.sdc $(HRU_VIEW_FILES)
	mkdir -p $(HRU_BUILD)/views $(HRU_BUILD)/logs
	for corner in SS TT FF; do \
	  HRU_BUILD=$(HRU_BUILD) HRU_VIEWS=$(HRU_VIEWS) VIEWS_CORNER=$$corner VIEWS_DIR=$(HRU_BUILD)/views \
	    $(HANDOFF_OPENROAD) $(HRU_FLOW)/views.tcl 2>&1 | tee $(HRU_BUILD)/logs/6_views_$$corner.log; \
	  test -s $(HRU_BUILD)/views/hru_$$corner.lib; \
	done

# Top
$(HANDOFF)/hru.done: $(HRU_BUILD)/views/hru.lef $(HRU_BUILD)/6_final.gds flow/common/write_sdc.tcl flow/common/pin_order.tcl \
    $(HRU_FLOW)/func.sdc $(HRU_FLOW)/shift.sdc
	rm -rf $(HANDOFF)/hru
	mkdir -p $(HANDOFF)/hru
	cp $(HRU_BUILD)/6_final.gds $(HRU_BUILD)/6_final.v $(HRU_BUILD)/6_final.spef $(HANDOFF)/hru/
	cp $(HRU_BUILD)/views/hru.lef $(HRU_BUILD)/views/hru_SS.lib $(HRU_BUILD)/views/hru_TT.lib \
	  $(HRU_BUILD)/views/hru_FF.lib $(HANDOFF)/hru/
	PIN_ORDER=$(HANDOFF)/hru/pins.csv $(HANDOFF_OPENROAD) -db $(HRU_BUILD)/6_final.odb flow/common/pin_order.tcl
	$(call HANDOFF_SDC,$(HANDOFF)/hru,$(HRU_BUILD)/6_final.odb,$(HRU_BUILD)/6_final.spef,$(HRU_VIEWS)/hru_layer_SS.lib,$(HRU_FLOW)/func.sdc,func,1)
	$(call HANDOFF_SDC,$(HANDOFF)/hru,$(HRU_BUILD)/6_final.odb,$(HRU_BUILD)/6_final.spef,$(HRU_VIEWS)/hru_layer_SS.lib,$(HRU_FLOW)/shift.sdc,shift,1)
	test -s $(HANDOFF)/hru/func.sdc
	test -s $(HANDOFF)/hru/shift.sdc
	touch $@
