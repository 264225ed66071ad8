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

.PHONY: scan-shift-tile scan-shift-top scan-shift-tile-selftest scan-shift-top-selftest reset-x-rtl reset-x-tile \
	reset-x-top reset-x reset-x-selftest scan-sim scan-sim-selftest gate-bench-bist gate-bench-workload gate-bench-selftest gate-bench
