# Release 1.1 sources: the release 1.0 sources with the ECO's patches, in a copy under the build folder

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/constraints.patch eco/tb.patch
ECO_COPIED := rtl tb constraints tools scripts tests design.json designs
ECO_COPIED_FILES = $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f | sort) design.json

$(ECO_SRC)/inputs.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(ECO_COPIED)" $(ECO_PATCHES) scripts/eco_designs.py $(ECO_COPIED_FILES)

# copy the sources, apply each patch and point the design descriptions at the copy
$(ECO_SRC)/designs/rex_tile.json: $(ECO_SRC)/inputs.stamp
	@rm -rf $(ECO_SRC)/tree && mkdir -p $(ECO_SRC)/tree
	@cp -r $(ECO_COPIED) $(ECO_SRC)/tree/
	@for patch in $(ECO_PATCHES); do \
		echo "eco source: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC)/tree < $$patch; \
	done
	@find $(ECO_SRC)/tree -name '*.orig' -o -name '*.rej' | grep . && { echo "eco source: a patch left rejects"; exit 1; } || true
	@cd $(ECO_SRC) && rm -rf $(ECO_COPIED) && mv tree/* . && rmdir tree
	python3 scripts/eco_designs.py --root $(ECO_SRC)

eco-source: $(ECO_SRC)/designs/rex_tile.json

# the release 1.1 bench and its unit benches on the copy
# The copy's own scripts run from the copy's root, so they read its patched sources.
eco-bench: eco-source
	cd $(ECO_SRC) && REX_BENCH_DIR=$(abspath $(ECO))/bench tools/run_bench.sh --jobs 4

eco-unit: eco-source
	cd $(ECO_SRC) && REX_ENGINE_BUILD=$(abspath $(ECO))/engine_unit tools/run_engine_unit.sh
	cd $(ECO_SRC) && REX_RING_BUILD=$(abspath $(ECO))/ring_unit tools/run_ring_unit.sh
	cd $(ECO_SRC) && BUILD_DIR=$(abspath $(ECO))/tile_unit tools/run_tile_unit.sh
	cd $(ECO_SRC) && BUILD_DIR=$(abspath $(ECO))/top_unit tools/run_top_unit.sh

# see each wrapper select check fail on a fault of its own
# The clean bist run must check cycles on both sides of the select registers with no failure, and each
# run with +select_fault must fail with its own check's error first.
ECO_SELECT_SELFTEST_DIR := $(abspath $(ECO))/select_selftest

eco-bench-select-selftest: eco-source
	cd $(ECO_SRC) && REX_BENCH_DIR=$(ECO_SELECT_SELFTEST_DIR) tools/run_bench.sh --only bist
	@log=$(ECO_SELECT_SELFTEST_DIR)/logs/run.test=bist.log; \
	if ! grep -q '^FIGURE bist_select_cycles_bist [1-9]' $$log || ! grep -q '^FIGURE bist_select_cycles_func [1-9]' $$log \
		|| ! grep -q '^FIGURE bist_select_func_enabled 0$$' $$log || ! grep -q '^FIGURE bist_select_bist_enabled 0$$' $$log; then \
		echo "eco select self-test: the clean run left a check idle or saw an enable on the other side, see $$log"; exit 1; \
	fi; \
	echo "eco select self-test: clean run $$(grep -h '^FIGURE bist_select' $$log | tr '\n' ' ')"
	@cd $(ECO_SRC); \
	period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	missed=0; \
	for fault in bist func; do \
		case $$fault in \
			bist) expect='has a BIST enable while its register selects the functional side' ;; \
			func) expect='has a functional enable while its register selects BIST' ;; \
		esac; \
		log=$(ECO_SELECT_SELFTEST_DIR)/logs/fault.$$fault.log; \
		status=0; \
		$(ECO_SELECT_SELFTEST_DIR)/obj/bench +verilator+seed+1 +test=bist +period_ns=$$period +select_fault=$$fault \
			> $$log 2>&1 || status=$$?; \
		first=$$(grep -m 1 'ERROR\|%Error' $$log || true); \
		if [ $$status != 0 ] && [[ "$$first" == *"$$expect"* ]]; then \
			echo "PASS $$fault: $$first"; \
		else \
			echo "FAIL $$fault: status $$status, first error: $${first:-none}, see $$log"; \
			missed=$$((missed + 1)); \
		fi; \
	done; \
	echo "eco select self-test: $$missed of 2 faults missed"; \
	[ $$missed = 0 ]

.PHONY: eco-source eco-bench eco-unit eco-bench-select-selftest
