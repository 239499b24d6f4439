# Metal-only revision: patched copies, GDS, comparisons and sign-off

METAL_DIR ?= $(BUILD)/metal
METAL_SOURCES = $(METAL_DIR)/src
METAL_SIGNOFF_CONFIG = signoff/zaffre_rda_metal.toml

.PHONY: metal-sources metal-released-bench metal-gds metal-function signoff-metal views-metal release-metal metal-masks metal-masks-fault metal-picture

# Copy the RTL and the testbench, and apply the revision's patches
metal-sources: $(METAL_SOURCES)/rtl.stamp $(METAL_SOURCES)/tb.stamp

$(METAL_SOURCES)/rtl.stamp: $(wildcard rtl/*.v) eco/metal/rtl.patch
	rm -rf $(METAL_SOURCES)/rtl && mkdir -p $(METAL_SOURCES) && cp -r rtl $(METAL_SOURCES)/rtl
	patch -p1 -d $(METAL_SOURCES) --no-backup-if-mismatch < eco/metal/rtl.patch
	touch $@

$(METAL_SOURCES)/tb.stamp: $(wildcard tb/*.sv) tb/bench.f eco/metal/bench.patch
	rm -rf $(METAL_SOURCES)/tb && mkdir -p $(METAL_SOURCES) && cp -r tb $(METAL_SOURCES)/tb
	patch -p1 -d $(METAL_SOURCES) --no-backup-if-mismatch < eco/metal/bench.patch
	touch $@

# The released testbench on the patched RTL
# It must fail, and only on a report word whose pooled bit is set. A run without pooled reports passes.
METAL_RELEASED_BENCH = $(METAL_DIR)/bench_released
METAL_RELEASED_RTL ?= $(METAL_SOURCES)/rtl
metal-released-bench: metal-sources
	rm -rf $(METAL_RELEASED_BENCH) && mkdir -p $(METAL_RELEASED_BENCH)
	sed 's|^rtl/|$(METAL_RELEASED_RTL)/|' tb/bench.f > $(METAL_RELEASED_BENCH)/bench.f
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -f $(METAL_RELEASED_BENCH)/bench.f \
	    --top-module zaffre_rda_tb -Mdir $(METAL_RELEASED_BENCH)/obj > $(METAL_RELEASED_BENCH)/build.log 2>&1 \
	    || { tail -n 30 $(METAL_RELEASED_BENCH)/build.log; exit 1; }
	@failed=0; for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -c 'a-zA-Z0-9_\n' '_'); \
	    timeout 120 $(METAL_RELEASED_BENCH)/obj/Vzaffre_rda_tb $$args +period_ns=8.7 > $(METAL_RELEASED_BENCH)/$$name.log 2>&1; \
	    last=$$(grep -m 1 '^BENCH FAIL' $(METAL_RELEASED_BENCH)/$$name.log || grep -v '^- ' $(METAL_RELEASED_BENCH)/$$name.log | tail -n 1); \
	    word=$$(echo "$$last" | sed -n 's/^BENCH FAIL .*: unexpected word \([0-9a-f]*\) last 0 .*/\1/p'); \
	    echo "metal: released bench, $$run: $$last"; \
	    case "$$last:$$word" in \
	        "BENCH PASS:") ;; \
	        *:*[13579bdf]) failed=$$((failed+1));; \
	        *) echo "metal: $$run ended neither in a pass nor on a pooled report word"; exit 1;; \
	    esac; \
	done; echo "metal: the released bench fails $$failed runs on the pooled bit"; test $$failed -gt 0

# GDS of the revision
$(METAL_DIR)/final.gds: $(METAL_DIR)/final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(METAL_DIR)/final.def --gds $@ > $(METAL_DIR)/logs/stream_gds.log 2>&1 || \
	    { tail -n 20 $(METAL_DIR)/logs/stream_gds.log; echo "metal: streaming failed"; exit 1; }
	@grep "^stream_gds:" $(METAL_DIR)/logs/stream_gds.log

metal-gds: $(METAL_DIR)/final.gds

# Layers of the revision against the release, failing on a changed base layer
metal-masks: $(METAL_DIR)/final.gds $(LAYOUT_DIR)/final.gds eco/compare_gds.py
	$(PYTHON_EXE) eco/compare_gds.py $(LAYOUT_DIR)/final.gds $(METAL_DIR)/final.gds --out $(METAL_DIR)/reports/masks.txt

# Plant an Activ rectangle in a copy of the release, which must fail the comparison and be named
metal-masks-fault: $(LAYOUT_DIR)/final.gds eco/compare_gds.py eco/plant_base_change.py
	$(PYTHON_EXE) eco/plant_base_change.py --gds $(LAYOUT_DIR)/final.gds --layer 1/0 --out $(METAL_DIR)/bad_base.gds
	$(PYTHON_EXE) eco/compare_gds.py $(LAYOUT_DIR)/final.gds $(METAL_DIR)/bad_base.gds --out $(METAL_DIR)/reports/masks_fault.txt; \
	    status=$$?; test $$status -eq 1 || { echo "metal-masks-fault: comparison exited with $$status, 1 expected"; exit 1; }
	grep -E "^changed +1/0 +Activ\.drawing +base " $(METAL_DIR)/reports/masks_fault.txt || \
	    { echo "metal-masks-fault: Activ is not listed as a changed base layer"; exit 1; }
	@echo "metal-masks-fault: the planted Activ rectangle fails the comparison"

# Pictures of the revision, whole and around the change, with the rerouted nets and the spares used
# OpenROAD draws them, since the router draws none.
metal-picture: $(METAL_DIR)/final.def $(METAL_DIR)/reports/rerouted.txt $(METAL_DIR)/reports/changes.txt flow/picture.tcl
	awk '$$1 ~ /^spare_/ && !seen[$$1]++ {print $$2, $$1}' $(METAL_DIR)/reports/changes.txt > $(METAL_DIR)/reports/spares_used.txt
	LAYOUT_DIR=$(METAL_DIR) PICTURE_STAGE=final PICTURE=$(METAL_DIR)/reports/metal.png PICTURE_WIDTH=600 \
	    PICTURE_MARK=$(METAL_DIR)/reports/spares_used.txt PICTURE_NETS=$(METAL_DIR)/reports/rerouted.txt \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/picture.tcl
	LAYOUT_DIR=$(METAL_DIR) PICTURE_STAGE=final PICTURE=$(METAL_DIR)/reports/metal_zoom.png PICTURE_WIDTH=1000 \
	    PICTURE_MARK=$(METAL_DIR)/reports/spares_used.txt PICTURE_NETS=$(METAL_DIR)/reports/rerouted.txt \
	    PICTURE_AREA="$$(cat $(METAL_DIR)/reports/picture_area.txt)" QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/picture.tcl

# Sign-off groups that need only the patched sources
metal-function: metal-sources
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/metal_function

# The revision to GDS, its mask list, its sign-off and its views
signoff-metal: metal-sources metal-synth metal-gds
	$(MAKE) --no-print-directory metal-masks metal-masks-fault metal-released-bench
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/metal
	$(MAKE) --no-print-directory views-metal

views-metal:
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(METAL_DIR) HANDOFF_DIR=$(BUILD)/handoff/metal \
	    HANDOFF_SIGNOFF=$(BUILD)/signoff/metal

release-metal:
	signoff run $(METAL_SIGNOFF_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff/release_metal
