# Bayburt-REX build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/flow.mk
include tools/flow_top.mk
include tools/checks.mk
include tools/scan.mk
include scripts/checks.mk

help:
	@echo "make test    model tests, unit benches and the top bench"
	@echo "make tile    tile through placement, with timing, floorplan check and picture"
	@echo "make top     top through placement, with the same checks, on the tile's abstract"
	@echo "make ci      what continuous integration runs, from a clean build folder"
	@echo "make signoff every level from its sources, then the whole sign-off"
	@echo "Give BUILD=FOLDER to build elsewhere than build/."

# model and generated cases
model-test:
	python3 -m pytest -q tests

test: model-test unit bench

# sign-off of the sources alone
# The sign-off paths follow BUILD through the configurations' build variable.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_RUN := $(PIN) signoff run -D build=$(BUILD) -j $(THREADS)

bench-signoff-tile:
	$(SIGNOFF_RUN) signoff/rex_tile.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/rex_tile.function

bench-signoff-top:
	$(SIGNOFF_RUN) signoff/rex_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rex_top.function

# every level from its sources, then the whole sign-off
signoff:
	$(MAKE) tile tile-finish tile-views tile-abstract top
	$(SIGNOFF_RUN) signoff/rex_tile.toml --out $(SIGNOFF_OUT)/rex_tile
	$(SIGNOFF_RUN) signoff/rex_top.toml --out $(SIGNOFF_OUT)/rex_top

# continuous integration, one step after the other, each timed
CI_STEPS := model-test bench-signoff-tile bench-signoff-top tile tile-check-selftest tile-abstract \
	tile-early top top-early equivalence

ci:
	@mkdir -p $(BUILD)
	@: > $(BUILD)/ci_times.txt
	@for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		start=$$(date +%s); \
		if ! $(MAKE) --no-print-directory $$step; then \
			echo "ci: $$step failed after $$(( $$(date +%s) - start )) s"; exit 1; fi; \
		echo "ci: $$step passed in $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/ci_times.txt; \
	done
	@echo "ci: all steps passed"

.PHONY: help model-test test bench-signoff-tile bench-signoff-top signoff ci
