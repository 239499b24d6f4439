# Four-bank derivative

B4_BUILD = $(BUILD)/b4
B4_CONFIG = signoff/zaffre_rda_b4.toml
B4_128_CONFIG = signoff/zaffre_rda_b4_128.toml
B4_DEFINES = +define+ZAFFRE_RDA_BANK_COUNT=4
B4_MAKE = $(MAKE) --no-print-directory BUILD=$(B4_BUILD) BANK_COUNT=4 SIGNOFF_CONFIG=$(B4_CONFIG) \
          FLOORPLAN_LIMITS=signoff/zaffre_rda_b4.limits.toml \
          XCHECK_RTL="$(B4_DEFINES) $(sort $(wildcard rtl/*.v))"

.PHONY: function-b4 signoff-b4 checks-b4 views-b4 release-b4 bench-b4 latency-b4 latency-b4-fault \
        signoff-b4-128 views-b4-128 release-b4-128

# Any target of the flow on the derivative, into $(B4_BUILD): make b4-place, b4-route, b4-gds
b4-%:
	$(B4_MAKE) $*

# Sign-off groups that need only the sources
function-b4:
	signoff run $(B4_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/b4_function

# Everything of the derivative to GDS, its whole sign-off, the project's own checks and its views
signoff-b4:
	$(B4_MAKE) synth place route gds clock-report
	signoff run $(B4_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/b4
	$(MAKE) --no-print-directory checks-b4 views-b4

# The project's own checks on the derivative's netlists and routed layout
checks-b4:
	$(B4_MAKE) check-floorplan lane-registers scan-sim xcheck xcheck-netlist
	$(LANE_CHECK) $(B4_BUILD)/layout/final.def
	$(MAKE) --no-print-directory bench-b4 latency-b4 latency-b4-fault

# The testbench runs of the derivative's design file, with four banks in the design, model and bench
bench-b4:
	$(B4_MAKE) bench BENCH_DESIGN=designs/zaffre_rda_b4.json BENCH_DEFINES=$(B4_DEFINES)

# Write latency and its extra-stage fault at four banks
latency-b4 latency-b4-fault: latency-b4%: 
	$(MAKE) --no-print-directory latency$* LATENCY_BUILD=$(B4_BUILD)/latency LATENCY_DEFINES=$(B4_DEFINES)

# Hand-off views of the routed derivative, held to its sign-off
views-b4:
	$(B4_MAKE) handoff HANDOFF_DIR=$(BUILD)/handoff/b4 HANDOFF_SIGNOFF=$(BUILD)/signoff/b4

# Release bars of the derivative
release-b4:
	signoff run $(B4_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff/release_b4

# The 128 MHz grade by timing ECO on the derivative's routed layout, its checks, sign-off and views
signoff-b4-128:
	$(B4_MAKE) eco-128 eco-128-gds eco-128-check
	$(LANE_CHECK) $(B4_BUILD)/eco_128/final.def
	signoff run $(B4_128_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/b4_128
	$(MAKE) --no-print-directory views-b4-128

views-b4-128:
	$(B4_MAKE) handoff HANDOFF_LAYOUT=$(B4_BUILD)/eco_128 HANDOFF_DIR=$(BUILD)/handoff/b4_128 CORE_PERIOD=7.81 \
	    HANDOFF_SIGNOFF=$(BUILD)/signoff/b4_128

release-b4-128:
	signoff run $(B4_128_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff/release_b4_128
