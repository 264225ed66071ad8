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
	@echo "make test      model tests, unit benches and the top bench"
	@echo "make tile      tile through detailed routing, with timing, floorplan check and picture"
	@echo "make tile-all  tile through its hand-off views"
	@echo "make top       top through placement, on the tile's routed views"
	@echo "make top-all   top through its hand-off views"
	@echo "make ci        what continuous integration runs, from a clean build folder"
	@echo "make signoff   every level from its sources, the whole sign-off and the own checks"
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

# routed slack of each level, failing on a miss that signoff/pending does not list
route-check-tile: $(TILE)/route/rex_tile.odb
	python3 scripts/check_route_slack.py --level rex_tile --log $(TILE)/route/route.log

route-check-top: $(TOP)/route/rex_top.odb
	python3 scripts/check_route_slack.py --level rex_top --log $(TOP)/route/route.log

route-check-selftest:
	python3 scripts/check_route_slack.py --level rex_tile --self-test

# every level from its sources to its hand-off views, then the whole sign-off and the own checks
# Give RECORD=--record to write the figures to runs/signoff.csv.
RECORD ?=
TOP_SIGNOFF_VIEWS := -D tile_views=$(TILE_VIEWS) -D tile_gds=$(TILE)/finish/rex_tile.gds \
	-D tile_report=$(SIGNOFF_OUT)/rex_tile/report.json

signoff:
	$(MAKE) tile-all top-all
	$(SIGNOFF_RUN) signoff/rex_tile.toml $(RECORD) --out $(SIGNOFF_OUT)/rex_tile
	$(SIGNOFF_RUN) $(TOP_SIGNOFF_VIEWS) signoff/rex_top.toml $(RECORD) --out $(SIGNOFF_OUT)/rex_top
	$(MAKE) own-checks scan-sim gate-bench

# the top's feed points in its sign-off configuration, from the power grid stage
bump-sources: $(TOP)/pdn/rex_top.odb
	python3 scripts/bump_sources.py --bumps $(TOP)/pdn/bumps.txt --config signoff/rex_top.toml

bump-sources-check: $(TOP)/pdn/rex_top.odb
	python3 scripts/bump_sources.py --bumps $(TOP)/pdn/bumps.txt --config signoff/rex_top.toml --check

# pictures of both routed levels, as the documents show them
route-pictures: $(TILE)/route/rex_tile.odb $(TOP)/route/rex_top.odb
	PICTURE_DEF=$(TILE)/route/rex_tile.def PICTURE_PNG=$(abspath $(TILE)/route/rex_tile.png) QT_QPA_PLATFORM=offscreen \
		$(PIN) openroad -exit flow/tile/picture.tcl > $(TILE)/route/picture.log 2>&1
	PICTURE_DEF=$(TOP)/route/rex_top.def PICTURE_PNG=$(abspath $(TOP)/route/rex_top.png) TECH_LEF=$(TOP_TECH_LEF) \
		CELL_LEFS="$(TOP_CELL_LEFS)" TILE_LEF=$(TOP_TILE_LEF) QT_QPA_PLATFORM=offscreen \
		$(PIN) openroad -exit flow/top/picture.tcl > $(TOP)/route/picture.log 2>&1
	@ls $(TILE)/route/rex_tile*.png $(TOP)/route/rex_top*.png

# continuous integration, one step after the other, each timed
# Both levels are laid out through detailed routing and their hand-off views. The checks and
# simulations run on the cores of the tile flow, since the machine may have no others.
CI_STEPS := model-test bench-signoff-tile bench-signoff-top tile route-check-tile route-check-selftest \
	tile-check-selftest tile-handoff tile-early top bump-sources-check top-handoff route-check-top top-early equivalence \
	own-check-utilization own-check-channels own-check-slvt scan-shift-tile scan-shift-top gate-bench gate-bench-selftest
CI_PINS := SCAN_CPUS=$(CPUS) CHECK_CPUS=$(CPUS)

ci:
	@mkdir -p $(BUILD)
	@: > $(BUILD)/ci_times.txt
	@for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		start=$$(date +%s); \
		if ! $(MAKE) --no-print-directory $$step $(CI_PINS); then \
			echo "ci: $$step failed after $$(( $$(date +%s) - start )) s"; exit 1; fi; \
		echo "ci: $$step passed in $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/ci_times.txt; \
	done
	@echo "ci: all steps passed"

.PHONY: help model-test test bench-signoff-tile bench-signoff-top route-check-tile route-check-top \
	route-check-selftest route-pictures bump-sources bump-sources-check signoff ci
