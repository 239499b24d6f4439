# Low-power revision of the four-bank derivative

LP_BUILD = $(BUILD)/b4_lp
LP_CONFIG = signoff/zaffre_rda_b4_lp.toml
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) BANK_COUNT=4 LEVEL=zaffre_rda_b4_lp CLOCK_GATING=1 \
          FLOORPLAN_LIMITS=signoff/zaffre_rda_b4_lp.limits.toml \
          SIGNOFF_CONFIG=$(LP_CONFIG) XCHECK_RTL="$(B4_DEFINES) $(sort $(wildcard rtl/*.v))"

.PHONY: function-b4-lp early-b4-lp signoff-b4-lp checks-b4-lp views-b4-lp release-b4-lp gating-table-b4-lp picture-b4-lp check-gating-b4-lp check-gating-fault-b4-lp power-table-b4-lp

# Any target of the flow on the revision, into $(LP_BUILD): make lp-synth, lp-place, lp-route, lp-gds
lp-%:
	$(LP_MAKE) $*

# Sign-off groups that need only the sources
function-b4-lp:
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/b4_lp_function

# Constraint and tap checks on the placed revision
early-b4-lp:
	$(LP_MAKE) early

# Everything of the revision to GDS, its whole sign-off, the project's own checks and its views
signoff-b4-lp:
	$(LP_MAKE) synth place route gds clock-report
	signoff run $(LP_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/b4_lp
	$(MAKE) --no-print-directory checks-b4-lp views-b4-lp

# The project's own checks on the revision's netlists and routed layout
checks-b4-lp:
	$(LP_MAKE) eqcheck-synth eqcheck-place check-floorplan lane-registers scan-sim xcheck xcheck-netlist
	$(MAKE) --no-print-directory check-gating-b4-lp check-gating-fault-b4-lp power-table-b4-lp
	$(LANE_CHECK) $(LP_BUILD)/layout/final.def
	$(MAKE) --no-print-directory latency-b4 latency-b4-fault

# Hand-off views of the routed revision, held to its sign-off
views-b4-lp:
	$(LP_MAKE) handoff HANDOFF_DIR=$(BUILD)/handoff/b4_lp HANDOFF_SIGNOFF=$(BUILD)/signoff/b4_lp

# Release bars of the revision
release-b4-lp:
	signoff run $(LP_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff/release_b4_lp

# Register groups behind gates in the placed revision, for the specification
gating-table-b4-lp: $(LP_BUILD)/layout/zaffre_rda_placed.v flow/gating_table.py
	python3 flow/gating_table.py $< --rst doc/gating_b4_lp.rst --summary doc/gating_b4_lp_summary.rst

# Picture of the routed revision, drawn by OpenROAD since the router draws none
picture-b4-lp: $(LP_BUILD)/layout/final.def flow/picture.tcl
	LAYOUT_DIR=$(LP_BUILD)/layout PICTURE_STAGE=final PICTURE=$(LP_BUILD)/layout/reports/route_b4_lp.png PICTURE_WIDTH=600 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/picture.tcl

# Clock gate rules on the placed revision, and on the routed one where it is built
check-gating-b4-lp: $(LP_BUILD)/layout/place_detail.def flow/check_gating.py
	python3 flow/check_gating.py $< $(wildcard $(LP_BUILD)/layout/final.def)

# The same check on copies with one test enable tied low, one lane pin register behind a gate and one group
# under the least bits
check-gating-fault-b4-lp: $(LP_BUILD)/layout/place_detail.def flow/check_gating.py
	@mkdir -p $(LP_BUILD)/gating_fault
	@for kind in test-enable pin-register small-group; do \
	    python3 flow/check_gating.py $< --plant $$kind --copy $(LP_BUILD)/gating_fault/$$kind.def || exit 1; \
	    if python3 flow/check_gating.py $(LP_BUILD)/gating_fault/$$kind.def > $(LP_BUILD)/gating_fault/$$kind.log 2>&1; then \
	        echo "check-gating-fault: FAIL, the $$kind fault passed"; exit 1; \
	    fi; \
	    grep "FAIL" $(LP_BUILD)/gating_fault/$$kind.log | head -n 2; \
	done; echo "check-gating-fault: PASS, every fault failed the check"

# Power of the revision against the derivative at the workload, from both sign-off runs, and its closures
power-table-b4-lp: flow/power_table.py runs/power_b4_lp_closures.csv
	test -f $(BUILD)/signoff/b4_power/report.json || \
	    signoff run $(B4_CONFIG) --only power -j 4 --out $(BUILD)/signoff/b4_power
	python3 flow/power_table.py --derivative $(BUILD)/signoff/b4_power $(B4_BUILD)/layout/zaffre_rda_final.v \
	    --revision $(BUILD)/signoff/b4_lp $(LP_BUILD)/layout/zaffre_rda_final.v \
	    --closures runs/power_b4_lp_closures.csv --rst $(LP_BUILD)/power_tables.rst
