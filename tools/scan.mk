# Scan shift and four-state reset simulations

BUILD ?= build
TILE ?= $(BUILD)/rex_tile
TOP ?= $(BUILD)/rex_top
SCAN_CPUS ?= 12-14
SCAN_WORK ?= $(BUILD)/scan
SCAN_TIMEOUT ?= 1800

# final netlists and the stitchers' chain lists, a full order or a summary; without one the netlist alone counts
TILE_FINAL ?= $(TILE)/finish/rex_tile.v
TOP_FINAL ?= $(TOP)/finish/rex_top.v
TILE_CHAIN_LIST ?= $(firstword $(wildcard $(TILE)/*/scan_order.txt $(TILE)/*/scan_chains.txt))
TOP_CHAIN_LIST ?= $(firstword $(wildcard $(TOP)/*/scan_order.txt $(TOP)/*/scan_chains.txt))

SCAN_SIM := tools/scan_sim.sh --work $(SCAN_WORK) --cpus $(SCAN_CPUS) --timeout $(SCAN_TIMEOUT)
TILE_SCAN_ARGS = --level tile --tile-netlist $(TILE_FINAL) $(if $(TILE_CHAIN_LIST),--chain-list $(TILE_CHAIN_LIST))
TOP_SCAN_ARGS = --level top --top-netlist $(TOP_FINAL) --tile-netlist $(TILE_FINAL) \
	$(if $(TOP_CHAIN_LIST),--chain-list $(TOP_CHAIN_LIST)) $(if $(TILE_CHAIN_LIST),--tile-chain-list $(TILE_CHAIN_LIST))

# scan shift through every chain
scan-shift-tile:
	$(SCAN_SIM) shift $(TILE_SCAN_ARGS)

scan-shift-top:
	$(SCAN_SIM) shift $(TOP_SCAN_ARGS)

# the same with one chain cut, which must fail
scan-shift-tile-selftest:
	$(SCAN_SIM) shift $(TILE_SCAN_ARGS) --selftest

scan-shift-top-selftest:
	$(SCAN_SIM) shift $(TOP_SCAN_ARGS) --selftest

# reset from all X, on the RTL and on both final netlists
reset-x-rtl:
	$(SCAN_SIM) reset --level top --rtl
	$(SCAN_SIM) reset --level tile --rtl

reset-x-tile:
	$(SCAN_SIM) reset --level tile --tile-netlist $(TILE_FINAL)

reset-x-top:
	$(SCAN_SIM) reset --level top --top-netlist $(TOP_FINAL) --tile-netlist $(TILE_FINAL)

reset-x: reset-x-rtl reset-x-tile reset-x-top

# the same with a reset too short on the RTL, and in the netlists the ring reset cut and a valid held high
reset-x-selftest:
	$(SCAN_SIM) reset --level top --rtl --selftest
	$(SCAN_SIM) reset --level tile --tile-netlist $(TILE_FINAL) --selftest
	$(SCAN_SIM) reset --level top --top-netlist $(TOP_FINAL) --tile-netlist $(TILE_FINAL) --selftest

scan-sim: scan-shift-tile scan-shift-top reset-x
scan-sim-selftest: scan-shift-tile-selftest scan-shift-top-selftest reset-x-selftest

# top bench runs on both final netlists, and the BIST run with a stuck class SRAM bit, which must fail
GATE_WORK ?= $(BUILD)/gate_bench
GATE_BENCH := tools/gate_bench.sh --work $(GATE_WORK) --cpus $(SCAN_CPUS) --timeout $(SCAN_TIMEOUT) \
	--top-netlist $(TOP_FINAL) --tile-netlist $(TILE_FINAL)

gate-bench-bist:
	$(GATE_BENCH) --test bist

gate-bench-workload:
	$(GATE_BENCH) --test workload

gate-bench-selftest:
	$(GATE_BENCH) --test bist --selftest

# every run of the bench, one after the other
gate-bench:
	@failed=0; \
	for test in $$(sed -n 's/^+test=//p' tb/bench_runs.txt); do \
		$(GATE_BENCH) --test $$test || failed=$$((failed + 1)); \
	done; \
	echo "gate bench: $$failed runs failed"; \
	[ $$failed = 0 ]

# delays of both levels at the slow and fast corners, one timing session a level and corner, from the
# final netlists and their extracted parasitics
# The top's session reads the tile's timing view, which the tile's own stage writes, so it is not a
# prerequisite here. A missing view fails the session.
SDF_DIR ?= $(BUILD)/sdf
SDF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SDF_LIB_DIR := $(SDF_PLATFORM)/lib/NLDM
SDF_MEMORY_LIBS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(SDF_LIB_DIR)/$(macro).lib)
sdf_vt_libs = $(SDF_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
	$(foreach group,INVBUF_$(1)_$(2)_nldm_220122 SIMPLE_$(1)_$(2)_nldm_211120 \
		AO_$(1)_$(2)_nldm_211120 OA_$(1)_$(2)_nldm_211120,$(SDF_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
sdf_cell_libs = $(foreach vt,LVT SLVT RVT,$(call sdf_vt_libs,$(vt),$(if $(filter slow,$(1)),SS,FF)))
sdf_session = @echo "sdf: $(notdir $@) started"; \
	if ! SDF_DESIGN=$(1) SDF_NETLIST=$(2) SDF_LIBS="$(3)" SDF_SPEF=$(4) SDF_OUT=$@ THREADS=3 \
		/usr/bin/time -v -o $@.time taskset -c $(SCAN_CPUS) laypnr -exit scripts/write_sdf.tcl > $@.log 2>&1; then \
		rm -f $@; tail -20 $@.log; echo "sdf: $(notdir $@) failed, see $@.log"; exit 1; fi; \
	grep '^write_sdf:' $@.log; \
	awk -F': ' '/Elapsed/ { wall = $$2 } /Maximum resident/ { printf "sdf: $(notdir $@) in %s, peak memory %.1f GB\n", wall, $$2 / 1048576 }' $@.time

$(SDF_DIR)/rex_tile_%.sdf: $(TILE_FINAL) $(TILE)/views/rex_tile_%.spef scripts/write_sdf.tcl
	@mkdir -p $(@D)
	$(call sdf_session,rex_tile,$(TILE_FINAL),$(call sdf_cell_libs,$*) $(SDF_MEMORY_LIBS),$(TILE)/views/rex_tile_$*.spef)

$(SDF_DIR)/rex_top_%.sdf: $(TOP_FINAL) $(TOP)/views/rex_top_%.spef scripts/write_sdf.tcl
	@mkdir -p $(@D)
	$(call sdf_session,rex_top,$(TOP_FINAL),$(call sdf_cell_libs,$*) $(TILE)/views/rex_tile_$*.lib,$(TOP)/views/rex_top_$*.spef)

sdf-slow: $(SDF_DIR)/rex_tile_slow.sdf $(SDF_DIR)/rex_top_slow.sdf
sdf-fast: $(SDF_DIR)/rex_tile_fast.sdf $(SDF_DIR)/rex_top_fast.sdf

# BIST on both final netlists with the delays of the slow and the fast corner, and the fast run with its
# clocks left unshifted, which must fail
TIMED_MEMORY ?= 6
GATE_TIMED := $(GATE_BENCH) --sdf-dir $(SDF_DIR) --min-memory $(TIMED_MEMORY)

gate-bench-bist-ss: sdf-slow
	$(GATE_TIMED) --test bist --corner slow

gate-bench-bist-ff: sdf-fast
	$(GATE_TIMED) --test bist --corner fast

gate-bench-bist-ff-selftest: sdf-fast
	$(GATE_TIMED) --test bist --corner fast --selftest

gate-bench-timed: gate-bench-bist-ss gate-bench-bist-ff gate-bench-bist-ff-selftest

.PHONY: sdf-slow sdf-fast gate-bench-bist-ss gate-bench-bist-ff gate-bench-bist-ff-selftest gate-bench-timed
.PHONY: scan-shift-tile scan-shift-top scan-shift-tile-selftest scan-shift-top-selftest reset-x-rtl reset-x-tile \
	reset-x-top reset-x reset-x-selftest scan-sim scan-sim-selftest gate-bench-bist gate-bench-workload gate-bench-selftest gate-bench
