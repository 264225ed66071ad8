# Release 1.1 own checks: scan, reset, gate-level bench and timed BIST on the ECO's layouts
# Each runs the patched copy's own scripts from the copy's root, so that they read its bench and RTL.

ECO_CHECK_CPUS ?= 12-14
ECO_CHECK_WORK := $(abspath $(ECO))/checks
ECO_CHECK_LEVELS = TILE=$(abspath $(ECO_TILE)) TOP=$(abspath $(ECO_TOP)) \
	TILE_FINAL=$(abspath $(ECO_TILE)/finish/rex_tile.v) TOP_FINAL=$(abspath $(ECO_TOP)/views/rex_top.v)
eco_check = cd $(ECO_SRC) && $(MAKE) --no-print-directory -f tools/scan.mk $(1) BUILD=$(ECO_CHECK_WORK) \
	SCAN_CPUS=$(ECO_CHECK_CPUS) FLOW_HOME=$(FLOW_HOME) $(ECO_CHECK_LEVELS)

eco-scan-sim: eco-source
	$(call eco_check,scan-sim)

eco-gate-bench: eco-source
	$(call eco_check,gate-bench)

eco-gate-bench-selftest: eco-source
	$(call eco_check,gate-bench-selftest)

eco-gate-bench-timed: eco-source
	$(call eco_check,gate-bench-bist-ss gate-bench-bist-ff gate-bench-bist-ff-selftest)

.PHONY: eco-scan-sim eco-gate-bench eco-gate-bench-selftest eco-gate-bench-timed
