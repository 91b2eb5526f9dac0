# Serles-HRU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 8
SIGNOFF ?= signoff

.PHONY: all bench mutants fourstate proofs ci signoff final-checks pictures clean

all: hru-place

-include model/model.mk
-include flow/hru_layer.mk
-include flow/hru.mk
-include flow/hru_layer_route.mk
-include flow/hru_layer_eco.mk
-include flow/hru_route.mk
-include flow/hru_eco.mk
-include flow/handoff.mk
-include flow/flat.mk
-include tests/scan.mk
-include flow/eco_source.mk
-include flow/grade.mk
-include tests/lockstep.mk

# Run the bench on the RTL
bench:
	$(SIGNOFF) run signoff/hru.toml --only lock,design,bench --out build/signoff/hru.bench

# Run the bench, coverage and the mutants
mutants:
	$(SIGNOFF) run signoff/hru.toml --only lock,design,bench,coverage,mutants --out build/signoff/hru.mutants

# Run the four-state reset simulation
fourstate:
	tests/fourstate.sh

# Prove the registered port enable against the reset chain
proofs:
	mkdir -p build/proofs
	sby -f tests/port_enable.sby -d build/proofs/port_enable 2>&1 | tee build/proofs/port_enable.log
	grep -q 'DONE (PASS' build/proofs/port_enable.log

# Run what CI runs, step by step, and count the steps
CI_STEPS := mutants fourstate proofs hru_layer-ci hru-ci grade-ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: running $$step"; \
	  if $(MAKE) --no-print-directory $$step HRU_VIEWS=build/hru_layer/views_placed; then \
	    echo "ci: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Build both levels to GDS, then run the sign-off command at each level and every own check
# The release runs in four phases, and the steps of a phase side by side, each with its own log under
# build/release. A phase starts once the one before it has ended, whatever its steps gave, so that every level is
# still built and judged. The first phase is one make with three jobs, because its steps share the partition's
# build: it signs the partition off while the top is laid out on its views and the hit cap's change is applied to
# its routed database. The later phases only read what the first one built.
SIGNOFF_PHASE_2 := hru-signoff hru_layer_eco-signoff hru_eco-layout final-checks hru-clocks scan-shift-hru_layer \
  scan-shift-hru
SIGNOFF_PHASE_3 := hru_eco-signoff hru_eco-clocks flat-timing scan-shift-hru_layer_eco scan-shift-hru_eco fourstate \
  proofs
SIGNOFF_PHASE_4 := flat-timing-eco views
SIGNOFF_STEPS := levels $(SIGNOFF_PHASE_2) $(SIGNOFF_PHASE_3) $(SIGNOFF_PHASE_4)

.PHONY: levels
levels:
	$(MAKE) --no-print-directory -k -j3 --output-sync=target hru_layer-signoff hru-layout hru_layer_eco-views

# Run the steps of one phase side by side and wait for all of them
define SIGNOFF_RUN
	for step in $(1); do \
	  echo "signoff: running $$step, log in build/release/$$step.log"; \
	  { if $(MAKE) --no-print-directory $$step > build/release/$$step.log 2>&1; then echo 0; else echo 1; fi \
	    > build/release/$$step.status; } & \
	done; \
	wait;
endef

signoff:
	@mkdir -p build/release; \
	rm -f build/release/*.status; \
	$(call SIGNOFF_RUN,levels) \
	$(call SIGNOFF_RUN,$(SIGNOFF_PHASE_2)) \
	$(call SIGNOFF_RUN,$(SIGNOFF_PHASE_3)) \
	$(call SIGNOFF_RUN,$(SIGNOFF_PHASE_4)) \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ "$$(cat build/release/$$step.status 2>/dev/null)" = 0 ]; then \
	    echo "signoff: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "signoff: $$step FAILED"; tail -5 build/release/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Floorplan, utilization and SLVT checks on the final databases
final-checks: $(HRU_LAYER_BUILD)/6_final.odb $(HRU_BUILD)/6_final.odb
	openroad -exit -no_init -no_splash -threads 8 -db $(HRU_LAYER_BUILD)/6_final.odb scripts/check_floorplan.tcl
	openroad -exit -no_init -no_splash -threads 8 -db $(HRU_LAYER_BUILD)/6_final.odb scripts/slvt_share.tcl
	openroad -exit -no_init -no_splash -threads 8 -db $(HRU_BUILD)/6_final.odb scripts/check_top_floorplan.tcl
	FLOW_SETTINGS=$(HRU_FLOW)/settings.tcl openroad -exit -no_init -no_splash -threads 8 \
	  -db $(HRU_BUILD)/6_final.odb scripts/slvt_share.tcl

clean:
	rm -rf build/hru build/hru_layer build/signoff build/model

# Draw the layout pictures kept under runs/images
PICTURE = PICTURE_ODB=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=$(3) xvfb-run -a openroad -gui -no_splash -no_init scripts/layout_picture.tcl

pictures:
	mkdir -p runs/images build/pictures
	$(call PICTURE,build/hru_layer/4_stitch.odb,$(CURDIR)/build/pictures/hru_layer_placed.png,0.1)
	$(call PICTURE,build/hru/4_stitch.odb,$(CURDIR)/build/pictures/hru_placed.png,0.25)
	convert build/pictures/hru_layer_placed.png -resize 1000x runs/images/hru_layer_placed.png
	convert build/pictures/hru_placed.png -resize 800x runs/images/hru_placed.png
	convert build/pictures/hru_placed.png -resize 360x runs/images/hru_placed_small.png
	klayout -zz -rd gds=build/hru_layer/6_final.gds -rd png=build/pictures/hru_layer_routed.png -r scripts/gds_picture.py
	convert build/pictures/hru_layer_routed.png -resize 800x -colors 64 runs/images/hru_layer_routed.png
	klayout -zz -rd gds=build/hru/6_final.gds -rd png=build/pictures/hru_routed.png -r scripts/gds_picture.py
	convert build/pictures/hru_routed.png -trim +repage build/pictures/hru_routed_trim.png
	convert build/pictures/hru_routed_trim.png -resize 800x -colors 64 runs/images/hru_routed.png
	convert build/pictures/hru_routed_trim.png -resize 360x -colors 64 runs/images/hru_routed_small.png
