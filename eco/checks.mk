# Release 1.1 own checks: scan, reset, gate-level bench and timed BIST on the ECO's layouts
# Each runs the patched copy's own scripts from the copy's root, so that they read its bench and RTL.

ECO_CHECK_CPUS ?= $(SCAN_CPUS)
ECO_CHECK_WORK := $(abspath $(ECO))/checks
ECO_CHECK_LEVELS = TILE=$(abspath $(ECO_TILE)) TOP=$(abspath $(ECO_TOP)) \
	TILE_FINAL=$(abspath $(ECO_TILE)/finish/rex_tile.v) TOP_FINAL=$(abspath $(ECO_TOP)/views/rex_top.v)
eco_check = cd $(ECO_SRC) && $(MAKE) --no-print-directory -f tools/scan.mk $(1) BUILD=$(ECO_CHECK_WORK) \
	SCAN_CPUS=$(ECO_CHECK_CPUS) FLOW_HOME=$(FLOW_HOME) $(ECO_CHECK_LEVELS)

eco-scan-sim: eco-source
	$(call eco_check,scan-sim)

eco-scan-shift: eco-source
	$(call eco_check,scan-shift-tile scan-shift-top)

eco-gate-bench: eco-source
	$(call eco_check,gate-bench)

eco-gate-bench-selftest: eco-source
	$(call eco_check,gate-bench-selftest)

eco-gate-bench-timed: eco-source
	$(call eco_check,gate-bench-bist-ss gate-bench-bist-ff gate-bench-bist-ff-selftest)

.PHONY: eco-scan-sim eco-scan-shift eco-gate-bench eco-gate-bench-selftest eco-gate-bench-timed

# the own checks on both ECO'd levels, with the patched tile constraints and the ECO's sign-off reports
ECO_TILE_SDC_FILES = $(foreach mode,func shift bist,$(ECO_SRC)/constraints/rex_tile_$(mode).sdc) \
	$(ECO_SRC)/constraints/rex_tile_common.tcl
ECO_OWN_CHECKS = $(MAKE) --no-print-directory $(1) TILE=$(ECO_TILE) TOP=$(ECO_TOP) CHECKS_DIR=$(ECO)/own_checks \
	TILE_SDC="$(ECO_TILE_SDC_FILES)" \
	FLAT_TILE_MODES="$(foreach mode,func shift bist,$(mode) $(ECO_SRC)/constraints/rex_tile_$(mode).sdc)" \
	CHECK_TILE_SIGNOFF=$(BUILD)/signoff/rex_tile_eco CHECK_TOP_SIGNOFF=$(BUILD)/signoff/rex_top_eco

eco-own-checks: eco-source
	$(call ECO_OWN_CHECKS,own-checks)

.PHONY: eco-own-checks

# pictures of the ECO'd tile: the whole tile with the added cells lit, and the area beside class SRAM 0
ECO_PICTURE_AREA ?= 10 25 50 65

eco-picture: $(ECO_TILE)/finish/rex_tile.odb
	PICTURE_DEF=$(ECO_TILE)/finish/rex_tile.def PICTURE_PNG=$(abspath $(ECO_TILE)/finish/rex_tile_eco.png) \
		ADDED_CELLS=$(ECO_TILE)/eco/added_cells.txt PICTURE_AREA="$(ECO_PICTURE_AREA)" QT_QPA_PLATFORM=offscreen \
		$(PIN) openroad -exit flow/tile/eco_picture.tcl > $(ECO_TILE)/finish/eco_picture.log 2>&1
	@ls $(ECO_TILE)/finish/rex_tile_eco*.png

.PHONY: eco-picture
