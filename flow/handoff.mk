# Hand-off views of both levels

HANDOFF := build/handoff
HANDOFF_CELL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HRU_THREADS)

# The change's partition and top, beside the frozen ones
HANDOFF_ECO := $(HANDOFF)/eco
HANDOFF_ECO_LAYER := build/hru_layer_eco
HANDOFF_ECO_LAYER_FILES := $(addprefix $(HANDOFF_ECO_LAYER)/6_final.,odb gds v spef) $(HRU_ECO_VIEW_FILES)

.PHONY: views hru-views-final hru_eco-views-final

views: $(HANDOFF)/hru_layer.done $(HANDOFF)/hru.done $(HANDOFF_ECO)/hru_layer.done $(HANDOFF_ECO)/hru.done

# Write one mode's resolved constraints
# $(1) folder, $(2) database, $(3) SPEF, $(4) extra libraries, $(5) constraint files, $(6) mode, $(7) SCAN_CASE
HANDOFF_SDC = SDC_ODB=$(2) SDC_SPEF=$(3) SDC_LIBS="$(4)" SDC_FILES="$(5)" SDC_OUT=$(1)/$(6).sdc SCAN_CASE=$(7) \
  $(HANDOFF_OPENROAD) flow/common/write_sdc.tcl 2>&1 | tee $(1)/$(6)_sdc.log

# Write the partition budgets from its resolved constraints, a row for each port and mode
# A budget is the outside's delay in ps from the mean clock arrival at the partition's registers, as in the
# constraints. Where rise and fall differ, the row keeps the smaller minimum and the larger maximum.
# $(1) folder
define HANDOFF_BUDGETS
	{ echo "mode,port,direction,min_ps,max_ps"; \
	  awk '/^set_(input|output)_delay / { \
	      mode = FILENAME; sub(/.*\//, "", mode); sub(/\.sdc$$/, "", mode); \
	      match($$0, /get_ports \{[^}]*\}/); port = substr($$0, RSTART + 11, RLENGTH - 12); \
	      key = mode "," port "," ($$1 == "set_input_delay" ? "input" : "output"); \
	      value = $$2 + 0; \
	      if ($$0 !~ / -max / && (!(key in low) || value < low[key])) low[key] = value; \
	      if ($$0 !~ / -min / && (!(key in high) || value > high[key])) high[key] = value; \
	      keys[key] = 1 } \
	    END { for (key in keys) print key "," low[key] "," high[key] }' $(1)/func.sdc $(1)/shift.sdc \
	  | LC_ALL=C sort -t, -k1,1 -k2,2; } > $(1)/budgets.csv
	grep -q '^func,' $(1)/budgets.csv && grep -q '^shift,' $(1)/budgets.csv \
	  || { echo "handoff: $(1)/budgets.csv lacks a mode"; exit 1; }
	! grep -n ',,\|,$$' $(1)/budgets.csv || { echo "handoff: a budget in $(1)/budgets.csv has no minimum or maximum"; exit 1; }
	echo "handoff: wrote $$(($$(wc -l < $(1)/budgets.csv) - 1)) port budgets to $(1)/budgets.csv"
endef

# Partition hand-off
# $(1) folder, $(2) partition build, $(3) partition views
define HANDOFF_LAYER
	rm -rf $(1)
	mkdir -p $(1)
	cp $(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef $(1)/
	cp $(3)/hru_layer.lef $(3)/hru_layer_SS.lib $(3)/hru_layer_TT.lib $(3)/hru_layer_FF.lib $(1)/
	PIN_ORDER=$(1)/pins.csv $(HANDOFF_OPENROAD) -db $(2)/6_final.odb flow/common/pin_order.tcl
	$(call HANDOFF_SDC,$(1),$(2)/6_final.odb,$(2)/6_final.spef,$(HANDOFF_CELL_LIBS),$(HRU_LAYER_FLOW)/func.sdc,func,1)
	$(call HANDOFF_SDC,$(1),$(2)/6_final.odb,$(2)/6_final.spef,$(HANDOFF_CELL_LIBS),$(HRU_LAYER_FLOW)/shift.sdc,shift,1)
	test -s $(1)/func.sdc
	test -s $(1)/shift.sdc
	$(call HANDOFF_BUDGETS,$(1))
endef

# Top timing views and abstract, one session a corner
# $(1) top build, $(2) partition views
define HANDOFF_TOP_VIEWS
	mkdir -p $(1)/views $(1)/logs
	for corner in SS TT FF; do \
	  HRU_BUILD=$(1) HRU_VIEWS=$(2) VIEWS_CORNER=$$corner VIEWS_DIR=$(1)/views \
	    $(HANDOFF_OPENROAD) $(HRU_FLOW)/views.tcl 2>&1 | tee $(1)/logs/6_views_$$corner.log; \
	  test -s $(1)/views/hru_$$corner.lib; \
	done
endef

# Top hand-off
# $(1) folder, $(2) top build, $(3) partition views
define HANDOFF_TOP
	rm -rf $(1)
	mkdir -p $(1)
	cp $(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef $(1)/
	cp $(2)/views/hru.lef $(2)/views/hru_SS.lib $(2)/views/hru_TT.lib $(2)/views/hru_FF.lib $(1)/
	PIN_ORDER=$(1)/pins.csv $(HANDOFF_OPENROAD) -db $(2)/6_final.odb flow/common/pin_order.tcl
	$(call HANDOFF_SDC,$(1),$(2)/6_final.odb,$(2)/6_final.spef,$(3)/hru_layer_SS.lib,$(HRU_FLOW)/func.sdc,func,1)
	$(call HANDOFF_SDC,$(1),$(2)/6_final.odb,$(2)/6_final.spef,$(3)/hru_layer_SS.lib,$(HRU_FLOW)/shift.sdc,shift,1)
	test -s $(1)/func.sdc
	test -s $(1)/shift.sdc
endef

HANDOFF_LAYER_SCRIPTS := flow/common/write_sdc.tcl flow/common/pin_order.tcl $(HRU_LAYER_FLOW)/func.sdc \
  $(HRU_LAYER_FLOW)/shift.sdc
HANDOFF_TOP_SCRIPTS := flow/common/write_sdc.tcl flow/common/pin_order.tcl $(HRU_FLOW)/func.sdc $(HRU_FLOW)/shift.sdc

# Frozen partition
$(HANDOFF)/hru_layer.done: $(HRU_LAYER_BUILD)/6_views.done $(HRU_LAYER_BUILD)/6_final.gds $(HANDOFF_LAYER_SCRIPTS)
	$(call HANDOFF_LAYER,$(HANDOFF)/hru_layer,$(HRU_LAYER_BUILD),$(HRU_LAYER_VIEWS))
	touch $@

# Frozen top
hru-views-final: $(HRU_BUILD)/views/hru.lef

$(HRU_BUILD)/views/hru.lef: $(HRU_BUILD)/6_final.odb $(HRU_FLOW)/views.tcl $(HRU_FLOW)/views.sdc $(HRU_VIEW_FILES)
	$(call HANDOFF_TOP_VIEWS,$(HRU_BUILD),$(HRU_VIEWS))

$(HANDOFF)/hru.done: $(HRU_BUILD)/views/hru.lef $(HRU_BUILD)/6_final.gds $(HANDOFF_TOP_SCRIPTS)
	$(call HANDOFF_TOP,$(HANDOFF)/hru,$(HRU_BUILD),$(HRU_VIEWS))
	touch $@

# Partition with the hit cap
$(HANDOFF_ECO)/hru_layer.done: $(HANDOFF_ECO_LAYER_FILES) $(HANDOFF_LAYER_SCRIPTS)
	$(call HANDOFF_LAYER,$(HANDOFF_ECO)/hru_layer,$(HANDOFF_ECO_LAYER),$(HRU_ECO_VIEWS))
	touch $@

# Top with the hit-cap partition
hru_eco-views-final: $(HRU_ECO_BUILD)/views/hru.lef

$(HRU_ECO_BUILD)/views/hru.lef: $(HRU_ECO_FINAL_FILES) $(HRU_FLOW)/views.tcl $(HRU_FLOW)/views.sdc $(HRU_ECO_VIEW_FILES)
	$(call HANDOFF_TOP_VIEWS,$(HRU_ECO_BUILD),$(HRU_ECO_VIEWS))

$(HANDOFF_ECO)/hru.done: $(HRU_ECO_BUILD)/views/hru.lef $(HRU_ECO_BUILD)/6_final.gds $(HANDOFF_TOP_SCRIPTS)
	$(call HANDOFF_TOP,$(HANDOFF_ECO)/hru,$(HRU_ECO_BUILD),$(HRU_ECO_VIEWS))
	touch $@
