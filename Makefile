# Zaffre-RDA build

BUILD ?= build
BANK_COUNT ?= 3
THREADS ?= 8
SIGNOFF_CONFIG = signoff/zaffre_rda.toml

.PHONY: all help bench bench-build function early ci signoff release views clean

all: place

help:
	@echo "make bench      testbench runs in Verilator"
	@echo "make synth      synthesis into $(BUILD)/synth"
	@echo "make place      floorplan, scan, power grid and placement into $(BUILD)/layout"
	@echo "make route      clock trees, routing, fill and extracted timing into $(BUILD)/layout"
	@echo "make gds        the routed layout streamed to GDS"
	@echo "make handoff    LEF, Liberty, netlists, SPEF, SDC and GDS of HANDOFF_LAYOUT into HANDOFF_DIR"
	@echo "make eco        the 120 MHz timing ECO rounds on the routed layout into $(BUILD)/eco"
	@echo "make eco-gds    the ECO layout streamed to GDS, and eco-check against the frozen layout"
	@echo "make eco-125    the 125 MHz timing ECO rounds on the routed layout into $(BUILD)/eco_125"
	@echo "make eco-125-gds eco-125-check  its GDS and its check against the frozen layout"
	@echo "make views      hand-off views of the base and both revisions into $(BUILD)/handoff"
	@echo "make signoff-metal  the metal-only revision on the routed layout, its masks, sign-off and views into $(BUILD)/metal"
	@echo "make metal-function the revision's lock, design and bench on the patched RTL and testbench"
	@echo "make b4-TARGET  any flow target on the four-bank derivative, into $(BUILD)/b4 (b4-synth, b4-place, b4-route, b4-gds)"
	@echo "make signoff-b4 the derivative to GDS, its sign-off, own checks and views; function-b4, checks-b4, views-b4, release-b4"
	@echo "make bench-b4   the testbench runs at four banks; latency-b4 and latency-b4-fault the write-latency check"
	@echo "make b4-eco-128 the derivative's 128 MHz timing ECO rounds into $(BUILD)/b4/eco_128; b4-eco-128-gds, b4-eco-128-check"
	@echo "make signoff-b4-128  the 128 MHz grade's rounds, checks, sign-off and views; views-b4-128, release-b4-128"
	@echo "make lp-TARGET  any flow target on the low-power revision, into $(BUILD)/b4_lp (lp-synth, lp-place, lp-route, lp-gds)"
	@echo "make signoff-b4-lp the revision to GDS, its sign-off, own checks and views; early-b4-lp, checks-b4-lp, views-b4-lp, release-b4-lp"
	@echo "make ceiling-b4 SRAM read ceiling of CEILING_LAYOUT ($(BUILD)/b4/layout) at CEILING_PERIOD (8.70 ns) into $(BUILD)/b4/ceiling"
	@echo "make integration-tables RUN=NAME  latency and port tables of doc/integration.rst from HANDOFF_DIR"
	@echo "make function   sign-off checks lock, design, bench, coverage and mutants"
	@echo "make early      sign-off constraint checks on the placed design"
	@echo "make model      protocol models (outside CI)"
	@echo "make latency    write-latency check"
	@echo "make lane-registers  lane pins straight into flops, on the synthesized and placed netlists"
	@echo "make ci         everything that CI runs"

include tools/tools.mk
-include tools/layout.mk
-include tools/handoff.mk
-include tools/eco.mk
-include mk/eco.mk
-include tools/metal.mk
-include mk/metal.mk
-include tools/bench.mk
include mk/model.mk
-include mk/latency.mk
-include mk/lanes.mk
-include mk/scan.mk
-include mk/integration.mk
-include mk/b4.mk
-include mk/b4_lp.mk
-include mk/ceiling.mk
-include tools/xcheck.mk

# Testbench in Verilator, one run for each entry of the design file, with its defines
BENCH_DIR = $(BUILD)/bench
BENCH_DESIGN ?= design.json
BENCH_DEFINES ?=
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")
BENCH_SOURCES = $(shell grep -v '^+' tb/bench.f)

bench-build: $(BENCH_DIR)/obj/Vzaffre_rda_tb

$(BENCH_DIR)/obj/Vzaffre_rda_tb: $(wildcard rtl/*.v) $(wildcard tb/*.sv) tb/bench.f
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(BENCH_DEFINES) \
	    -f tb/bench.f --top-module zaffre_rda_tb -Mdir $(BENCH_DIR)/obj > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench: bench-build
	@pass=0; fail=0; for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -c 'a-zA-Z0-9_\n' '_'); \
	    timeout 120 $(BENCH_DIR)/obj/Vzaffre_rda_tb $$args +period_ns=8.7 > $(BENCH_DIR)/$$name.log 2>&1; \
	    if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then pass=$$((pass+1)); echo "bench $$run: PASS"; \
	    else fail=$$((fail+1)); echo "bench $$run: FAIL"; tail -n 5 $(BENCH_DIR)/$$name.log; fi; \
	    grep -h '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	done; echo "bench: $$pass passed, $$fail failed"; test $$fail -eq 0

# Sign-off groups that need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

clean:
	rm -rf $(BUILD)/*

# Everything that CI runs, each step reported, with a count at the end
CI_STEPS = function synth layout-gate place eqcheck-place lane-registers early check-floorplan scan-sim xcheck xcheck-netlist latency latency-fault \
           metal-function metal-released-bench bench-b4 latency-b4 b4-synth b4-place b4-early function-b4 lp-synth lp-place lp-check-floorplan check-gating-b4-lp check-gating-fault-b4-lp early-b4-lp

ci:
	@passed=0; failed=0; for target in $(CI_STEPS); do \
	    echo "=== ci: $$target"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed+1)); result=passed; \
	    else failed=$$((failed+1)); result=FAILED; fi; \
	    echo "=== ci: $$target $$result in $$(( $$(date +%s) - start )) s"; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Constraint and tap checks of sign-off on the placed design
early: $(LAYOUT_DIR)/place_detail.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place_detail.def -j $(THREADS) --out $(BUILD)/signoff/early

# Everything to GDS, then the whole sign-off and the project's own checks
signoff:
	$(MAKE) --no-print-directory synth place route gds clock-report
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory scan-sim xcheck xcheck-netlist latency latency-fault check-floorplan
	$(MAKE) --no-print-directory eco eco-gds eco-check eco-125 eco-125-gds eco-125-check lane-registers-final
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/eco
	signoff run $(ECO_125_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/eco_125
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory signoff-metal
	$(MAKE) --no-print-directory signoff-b4
	$(MAKE) --no-print-directory signoff-b4-128
	$(MAKE) --no-print-directory signoff-b4-lp

# Release bars of the base, both timing revisions, the metal-only revision, the four-bank derivative, its 128 MHz
# grade and its low-power revision,
# on the layouts that make signoff built, and the SRAM read ceiling of the derivative
# Each run is made, so that a failing one does not hide the verdicts of the others.
release:
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff/release || failed=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff/release_eco || failed=1; \
	signoff run $(ECO_125_SIGNOFF_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff/release_eco_125 || failed=1; \
	$(MAKE) --no-print-directory release-metal || failed=1; \
	$(MAKE) --no-print-directory release-b4 || failed=1; \
	$(MAKE) --no-print-directory release-b4-128 || failed=1; \
	$(MAKE) --no-print-directory release-b4-lp || failed=1; \
	$(MAKE) --no-print-directory ceiling-b4 || failed=1; \
	test $$failed -eq 0

# Hand-off views of the base and both revisions; views-b4 writes the derivative's
views:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(BUILD)/eco HANDOFF_DIR=$(BUILD)/handoff/eco CORE_PERIOD=8.33 \
	    HANDOFF_SIGNOFF=$(BUILD)/signoff/eco
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(BUILD)/eco_125 HANDOFF_DIR=$(BUILD)/handoff/eco_125 CORE_PERIOD=8.00 \
	    HANDOFF_SIGNOFF=$(BUILD)/signoff/eco_125
