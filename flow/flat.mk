# Flat timing of the assembled unit

FLAT_BUILD ?= build/flat
FLAT_THREADS := 2
FLAT_DRY_RUN := 0
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

# Results and constraints of both levels
# Point FLAT_TOP_DIR and FLAT_LAYER_DIR at another build to time it in place, or set each file on its own.
FLAT_TOP_DIR ?= build/hru
FLAT_LAYER_DIR ?= build/hru_layer
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/6_final.spef
FLAT_TOP_DEF ?= $(FLAT_TOP_DIR)/6_final.def
FLAT_LAYER_NETLIST ?= $(FLAT_LAYER_DIR)/6_final.v
FLAT_LAYER_SPEF ?= $(FLAT_LAYER_DIR)/6_final.spef
FLAT_TOP_FLOW ?= flow/hru
FLAT_LAYER_FLOW ?= flow/hru_layer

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
  FLAT_LAYER_SPEF=$(FLAT_LAYER_SPEF) FLAT_TOP_SDC=$(FLAT_TOP_FLOW)/$(2).sdc \
  FLAT_LAYER_SDC=$(FLAT_LAYER_FLOW)/$(2).sdc sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
  2>&1 | tee $(FLAT_BUILD)/$(if $(filter partition,$(1)),partition_)$(2)_$(3).log
FLAT_RUN = $(call FLAT_SESSION,partition,$(1),$(2)) || failed=$$((failed + 1)); \
  $(call FLAT_SESSION,unit,$(1),$(2)) || failed=$$((failed + 1));
FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(mode)_$(corner)))
FLAT_SESSIONS = $(words $(FLAT_RUNS) $(FLAT_RUNS))

.PHONY: flat-timing flat-dry-run

# Time every mode at every corner, then gather the figures
define FLAT_ALL
	mkdir -p $(FLAT_BUILD)
	failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call FLAT_RUN,$(mode),$(corner)))) \
	for run in $(FLAT_RUNS); do \
	  if grep -q '^RESULT' $(FLAT_BUILD)/$$run.rpt 2>/dev/null; then \
	    grep -E '^(Flat timing|DRY RUN|Parasitics|Port budgets|Shift|Memory derate|Unconstrained|Whole|Boundary|instance|u_layer[0-9]+ |alone|Least margin|Sides|FAIL|RESULT)' \
	      $(FLAT_BUILD)/$$run.rpt; \
	  else \
	    echo "RESULT $$run FAIL (stopped before the end, see $(FLAT_BUILD)/$$run.log)"; \
	  fi; \
	  echo; \
	done > $(FLAT_BUILD)/summary.rpt; \
	cat $(FLAT_BUILD)/summary.rpt; \
	echo "flat timing: $$failed of $(FLAT_SESSIONS) sessions failed, summary in $(FLAT_BUILD)/summary.rpt"; \
	test $$failed -eq 0
endef

flat-timing:
	$(FLAT_ALL)

# Dry run on the placed top, before it is routed
# The top is written from its placed database, and its wires are timed without parasitics.
FLAT_PLACED ?= $(FLAT_TOP_DIR)/4_stitch.odb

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

# Time the top with the hit-cap partition, in a folder of its own
.PHONY: flat-timing-eco

flat-timing-eco: FLAT_BUILD = build/flat/eco
flat-timing-eco: FLAT_TOP_DIR = build/hru_eco
flat-timing-eco: FLAT_LAYER_DIR = build/hru_layer_eco
flat-timing-eco:
	$(FLAT_ALL)
