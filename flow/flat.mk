# Flat timing of the assembled unit

FLAT_BUILD := build/flat
FLAT_THREADS := 2
FLAT_DRY_RUN := 0
FLAT_TOP_NETLIST ?= build/hru/6_final.v
FLAT_TOP_SPEF ?= build/hru/6_final.spef
FLAT_TOP_DEF ?= build/hru/6_final.def
FLAT_LAYER_NETLIST ?= build/hru_layer/6_final.v
FLAT_LAYER_SPEF ?= build/hru_layer/6_final.spef

# Liberty of one corner, as the platform lists it for all three Vt, then the memories
# The fakeram views are typical only, so the same two files serve both corners.
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libraries = $(foreach vt,L R SL,$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) $(FLAT_LIB_DIR)/fakeram7_256x32.lib $(FLAT_LIB_DIR)/fakeram_256x128.lib

# One session for the partition alone, then one for the whole unit, at one mode and corner
FLAT_SESSION = FLAT_SCOPE=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(call flat_libraries,$(3))" \
  FLAT_OUT=$(FLAT_BUILD) FLAT_DRY_RUN=$(FLAT_DRY_RUN) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_DEF=$(FLAT_TOP_DEF) FLAT_LAYER_NETLIST=$(FLAT_LAYER_NETLIST) \
  FLAT_LAYER_SPEF=$(FLAT_LAYER_SPEF) sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
  2>&1 | tee $(FLAT_BUILD)/$(if $(filter partition,$(1)),partition_)$(2)_$(3).log
FLAT_RUN = $(call FLAT_SESSION,partition,$(1),$(2)) || failed=$$((failed + 1)); \
  $(call FLAT_SESSION,unit,$(1),$(2)) || failed=$$((failed + 1));

.PHONY: flat-timing flat-dry-run

# Time both modes at both corners, then gather the figures
define FLAT_ALL
	mkdir -p $(FLAT_BUILD)
	failed=0; \
	$(foreach corner,SS FF,$(foreach mode,func shift,$(call FLAT_RUN,$(mode),$(corner)))) \
	for run in func_SS shift_SS func_FF shift_FF; do \
	  if grep -q '^RESULT' $(FLAT_BUILD)/$$run.rpt 2>/dev/null; then \
	    grep -E '^(Flat timing|DRY RUN|Parasitics|Memory derate|Unconstrained|Whole|Boundary|instance|u_layer[0-9]+ |alone|Least margin|FAIL|RESULT)' \
	      $(FLAT_BUILD)/$$run.rpt; \
	  else \
	    echo "RESULT $$run FAIL (stopped before the end, see $(FLAT_BUILD)/$$run.log)"; \
	  fi; \
	  echo; \
	done > $(FLAT_BUILD)/summary.rpt; \
	cat $(FLAT_BUILD)/summary.rpt; \
	echo "flat timing: $$failed of 8 sessions failed, summary in $(FLAT_BUILD)/summary.rpt"; \
	test $$failed -eq 0
endef

flat-timing:
	$(FLAT_ALL)

# Dry run on the placed top, before it is routed
# The top is written from its placed database, and its wires are timed without parasitics.
FLAT_PLACED ?= build/hru/4_stitch.odb

flat-dry-run: FLAT_BUILD = build/flat/dryrun
flat-dry-run: FLAT_DRY_RUN = 1
flat-dry-run: FLAT_TOP_SPEF =
flat-dry-run: FLAT_TOP_NETLIST = build/flat/dryrun/hru.v
flat-dry-run: FLAT_TOP_DEF = build/flat/dryrun/hru.def
flat-dry-run:
	mkdir -p $(FLAT_BUILD)
	echo 'read_db $(FLAT_PLACED); write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(FLAT_TOP_NETLIST); write_def $(FLAT_TOP_DEF)' \
	  | openroad -exit -no_init -no_splash -threads $(FLAT_THREADS)
	$(FLAT_ALL)
