# 1 GHz grade

# The grade is the unit with the hit cap, built from RTL to GDS at 1.000 ns as a design of its own. Its tree is
# a copy of the release's sources, flow, scripts and tests with the late change's patches and the grade's own
# patches applied, and it is built by the release's own rules inside that copy, so that no file of the release
# changes. The sign-off configurations of the grade name the copy's results from the project's root.
GRADE := build/grade
GRADE_SOURCE := $(GRADE)/src
GRADE_PATCHES := eco/rtl.patch eco/bench.patch $(sort $(wildcard grade/*.patch))
GRADE_COPIED := Makefile design.json designs flow model rtl scripts tb tests
GRADE_INPUTS = $(GRADE_PATCHES) $(shell find $(GRADE_COPIED) -type f | sort)
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_SOURCE)

.PHONY: grade-source grade-source-clean

grade-source: $(GRADE)/design.json

# Track every input by content, so that an edit rebuilds the copy even when a time stamp does not move
# The release's steps run side by side and each one runs this rule, so the scratch file carries the shell's
# process number.
$(GRADE)/inputs.sum: FORCE
	mkdir -p $(GRADE)
	new=$@.new.$$$$; sha256sum $(GRADE_INPUTS) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

# Copy the release, patch the copy, and write design files that name the copy from the project's root
# The copy is built beside the old one and moved into place last, so that a patch that fails leaves no copy
# that make would take as up to date. The copy's own build folder is kept across a new copy, and a file whose
# content has not changed keeps its old time stamp, so that the copy's rules rebuild only what a change reaches.
$(GRADE)/design.json: $(GRADE)/inputs.sum
	rm -rf $(GRADE_SOURCE).new
	mkdir -p $(GRADE_SOURCE).new
	cp -rp $(GRADE_COPIED) $(GRADE_SOURCE).new/
	for patch in $(GRADE_PATCHES); do \
	  echo "grade-source: applying $$patch"; \
	  patch -d $(GRADE_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(GRADE_SOURCE).new && find . -type f | while read -r file; do \
	  if cmp -s $$file ../src/$$file; then touch -r ../src/$$file $$file; fi; \
	done
	if [ -d $(GRADE_SOURCE)/build ]; then mv $(GRADE_SOURCE)/build $(GRADE_SOURCE).new/build; fi
	rm -rf $(GRADE_SOURCE)
	mv $(GRADE_SOURCE).new $(GRADE_SOURCE)
	for design in design.json designs/hru_layer.json; do \
	  echo "grade-source: writing $(GRADE)/$$(basename $$design) for $(GRADE_SOURCE)/$$design"; \
	  jq --arg prefix $(GRADE_SOURCE)/ \
	    'walk(if type == "string" and test("^(rtl|tb|model|flow)/") then $$prefix + . else . end)' \
	    $(GRADE_SOURCE)/$$design > $(GRADE)/$$(basename $$design).new || exit 1; \
	  mv $(GRADE)/$$(basename $$design).new $(GRADE)/$$(basename $$design); \
	done
	echo "grade-source: $(GRADE_SOURCE) is ready"

grade-source-clean:
	rm -rf $(GRADE_SOURCE) $(GRADE_SOURCE).new $(GRADE)/inputs.sum $(GRADE)/design.json $(GRADE)/hru_layer.json

# Build steps of the grade, run by the release's own rules inside the copy
.PHONY: grade-hru_layer grade-hru_layer-signoff grade-hru-layout grade-hru-signoff grade-final-checks grade-clocks
.PHONY: grade-scan-shift-hru_layer grade-scan-shift-hru grade-flat-timing grade-fourstate grade-proofs grade-views

grade-hru_layer: grade-source
	$(GRADE_MAKE) hru_layer-gds hru_layer-views

grade-hru_layer-signoff: grade-hru_layer
	$(SIGNOFF) run signoff/hru_layer_1ghz.toml --out build/signoff/hru_layer_1ghz

grade-hru-layout: grade-hru_layer
	$(GRADE_MAKE) hru-layout

grade-hru-signoff: grade-hru-layout
	$(SIGNOFF) run signoff/hru_1ghz.toml --out build/signoff/hru_1ghz

grade-final-checks grade-clocks grade-scan-shift-hru_layer grade-scan-shift-hru grade-flat-timing: grade-hru-layout
grade-fourstate grade-proofs: grade-source

grade-final-checks:
	$(GRADE_MAKE) final-checks

grade-clocks:
	$(GRADE_MAKE) hru-clocks

grade-scan-shift-hru_layer:
	$(GRADE_MAKE) scan-shift-hru_layer

grade-scan-shift-hru:
	$(GRADE_MAKE) scan-shift-hru

grade-flat-timing:
	$(GRADE_MAKE) flat-timing

grade-fourstate:
	$(GRADE_MAKE) fourstate

grade-proofs:
	$(GRADE_MAKE) proofs

# Hand-off views of both levels of the grade, under the copy's build/handoff
grade-views: grade-hru-layout
	$(GRADE_MAKE) build/handoff/hru_layer.done build/handoff/hru.done

# Build the grade from RTL to GDS and judge it
# The partition is built first and alone, because every later step reads it. Then its sign-off runs beside the
# top's layout, and the top's checks run side by side once it is laid out. Each step has a log and an exit
# status under build/grade/release, and a phase starts once the one before it has ended.
GRADE_PHASE_1 := grade-hru_layer
GRADE_PHASE_2 := grade-hru_layer-signoff grade-hru-layout grade-fourstate grade-proofs
GRADE_PHASE_3 := grade-hru-signoff grade-final-checks grade-clocks grade-scan-shift-hru_layer grade-scan-shift-hru \
  grade-flat-timing grade-lockstep
GRADE_PHASE_4 := grade-views
GRADE_STEPS := $(GRADE_PHASE_1) $(GRADE_PHASE_2) $(GRADE_PHASE_3) $(GRADE_PHASE_4)

define GRADE_RUN
	for step in $(1); do \
	  echo "signoff-1ghz: running $$step, log in $(GRADE)/release/$$step.log"; \
	  { if $(MAKE) --no-print-directory $$step > $(GRADE)/release/$$step.log 2>&1; then echo 0; else echo 1; fi \
	    > $(GRADE)/release/$$step.status; } & \
	done; \
	wait;
endef

.PHONY: signoff-1ghz

signoff-1ghz:
	@mkdir -p $(GRADE)/release; \
	rm -f $(GRADE)/release/*.status; \
	$(MAKE) --no-print-directory grade-source; \
	$(call GRADE_RUN,$(GRADE_PHASE_1)) \
	$(call GRADE_RUN,$(GRADE_PHASE_2)) \
	$(call GRADE_RUN,$(GRADE_PHASE_3)) \
	$(call GRADE_RUN,$(GRADE_PHASE_4)) \
	passed=0; failed=0; \
	for step in $(GRADE_STEPS); do \
	  if [ "$$(cat $(GRADE)/release/$$step.status 2>/dev/null)" = 0 ]; then \
	    echo "signoff-1ghz: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "signoff-1ghz: $$step FAILED"; tail -5 $(GRADE)/release/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "signoff-1ghz: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Time release 1.0's routed databases at the grade's period and class the failing paths
# The release's own builds must be in build/ (make signoff). Their constraints are copied with the period alone
# set to 1,000 ps, so the port budgets are still the release's. Reports go to build/grade/plan. Flat timing is
# expected to fail at this period, so its verdict is printed and not returned.
GRADE_PLAN := $(GRADE)/plan
GRADE_PLAN_LAYER = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(GRADE_PLAN)/flow/hru_layer/config.mk WORK_HOME=$(CURDIR)/$(GRADE_PLAN)/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1) LOG_DIR=$(CURDIR)/$(GRADE_PLAN)/$(1)/logs REPORTS_DIR=$(CURDIR)/$(GRADE_PLAN)/$(1) \
  OBJECTS_DIR=$(CURDIR)/$(GRADE_PLAN)/$(1)/objects VERILOG_FILES=/dev/null NUM_CORES=4 \
  DONT_USE_CELLS="$(HRU_LAYER_DONT_USE)" PLAN_FLOW=$(CURDIR)/$(GRADE_PLAN)/flow/hru_layer \
  RUN_SCRIPT=$(CURDIR)/grade/plan_partition.tcl RUN_LOG_NAME_STEM=plan run

.PHONY: grade-plan

grade-plan:
	rm -rf $(GRADE_PLAN)/flow $(GRADE_PLAN)/designs
	mkdir -p $(GRADE_PLAN)
	cp -r flow designs $(GRADE_PLAN)/
	sed -i 's/-period 1111/-period 1000/; s/-ignore_clock_latency 1111/-ignore_clock_latency 1000/' \
	  $(GRADE_PLAN)/flow/hru_layer/func.sdc $(GRADE_PLAN)/flow/hru/func.sdc
	grep -q -- '-period 1000' $(GRADE_PLAN)/flow/hru_layer/func.sdc
	grep -q -- '-period 1000' $(GRADE_PLAN)/flow/hru/func.sdc
	for level in hru_layer hru_layer_eco; do \
	  mkdir -p $(GRADE_PLAN)/$$level; \
	  $(call GRADE_PLAN_LAYER,$$level) || exit 1; \
	  python3 grade/plan_classes.py $(GRADE_PLAN)/$$level/plan_setup_summary.rpt | tee $(GRADE_PLAN)/$$level/classes.txt; \
	done
	mkdir -p $(GRADE_PLAN)/hru_eco
	HRU_BUILD=build/hru_eco HRU_VIEWS=build/hru_layer_eco/views PLAN_FLOW=$(GRADE_PLAN)/flow/hru \
	  REPORTS_DIR=$(GRADE_PLAN)/hru_eco openroad -exit -no_init -no_splash -threads 4 grade/plan_top.tcl \
	  2>&1 | tee $(GRADE_PLAN)/hru_eco/plan.log
	python3 grade/plan_classes.py $(GRADE_PLAN)/hru_eco/plan_setup_summary.rpt | tee $(GRADE_PLAN)/hru_eco/classes.txt
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(GRADE_PLAN)/flat FLAT_TOP_DIR=build/hru_eco \
	  FLAT_LAYER_DIR=build/hru_layer_eco FLAT_TOP_FLOW=$(GRADE_PLAN)/flow/hru FLAT_LAYER_FLOW=$(GRADE_PLAN)/flow/hru_layer \
	  FLAT_MODES=func \
	  || echo "grade-plan: flat timing of the release's unit fails at the grade's period, see $(GRADE_PLAN)/flat"

# What CI runs on the grade: its bench, the lockstep against the hit cap, and the partition through placement
# with the early sign-off and the floorplan and SLVT checks
.PHONY: grade-bench grade-hru_layer-ci grade-ci

grade-bench: grade-source
	$(SIGNOFF) run signoff/hru_1ghz.toml --only lock,design,bench --out build/signoff/hru_1ghz.bench

grade-hru_layer-ci: grade-source
	$(GRADE_MAKE) hru_layer-place hru_layer-check hru_layer-slvt
	$(SIGNOFF) run signoff/hru_layer_1ghz.toml --early $(GRADE_SOURCE)/build/hru_layer/4_stitch.odb \
	  --out build/signoff/hru_layer_1ghz.early

grade-ci: grade-bench grade-lockstep grade-hru_layer-ci

# Draw the grade's layout pictures kept under runs/images
GRADE_BUILD := $(GRADE_SOURCE)/build

.PHONY: grade-pictures

grade-pictures:
	mkdir -p runs/images build/pictures
	$(call PICTURE,$(GRADE_BUILD)/hru/4_stitch.odb,$(CURDIR)/build/pictures/grade_hru_placed.png,0.25)
	convert build/pictures/grade_hru_placed.png -resize 800x runs/images/grade_hru_placed.png
	klayout -zz -rd gds=$(GRADE_BUILD)/hru_layer/6_final.gds -rd png=build/pictures/grade_hru_layer_routed.png \
	  -r scripts/gds_picture.py
	convert build/pictures/grade_hru_layer_routed.png -resize 800x -colors 64 runs/images/grade_hru_layer_routed.png
	klayout -zz -rd gds=$(GRADE_BUILD)/hru/6_final.gds -rd png=build/pictures/grade_hru_routed.png -r scripts/gds_picture.py
	convert build/pictures/grade_hru_routed.png -trim +repage build/pictures/grade_hru_routed_trim.png
	convert build/pictures/grade_hru_routed_trim.png -resize 800x -colors 64 runs/images/grade_hru_routed.png
