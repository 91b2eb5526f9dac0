# Serles-HRU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 8
SIGNOFF ?= signoff

.PHONY: all bench mutants ci ci-report signoff clean

all: hru-place

-include model/model.mk
-include flow/hru_layer.mk
-include flow/hru.mk

# Run the bench on the RTL
bench:
	$(SIGNOFF) run signoff/hru.toml --only lock,design,bench --out build/signoff/hru.bench

# Run the bench, coverage and the mutants
mutants:
	$(SIGNOFF) run signoff/hru.toml --only lock,design,bench,coverage,mutants --out build/signoff/hru.mutants

# Run what CI runs, step by step, and count the steps
CI_STEPS := mutants hru_layer-ci hru-ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: running $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/hru build/hru_layer build/signoff build/model
