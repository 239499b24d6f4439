# GDS and checks of the 120 MHz revision

ECO_DIR ?= $(BUILD)/eco
ECO_SIGNOFF_CONFIG = signoff/zaffre_rda_120.toml

.PHONY: eco-gds eco-check signoff-eco

# Stream the revision's layout
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_DIR)/final.def --gds $@ > $(ECO_DIR)/logs/stream_gds.log 2>&1 || \
	    { tail -n 20 $(ECO_DIR)/logs/stream_gds.log; echo "eco: streaming failed"; exit 1; }
	@grep "^stream_gds:" $(ECO_DIR)/logs/stream_gds.log

eco-gds: $(ECO_DIR)/final.gds

# Hold the revision to the frozen macros and to 5% of the instances
eco-check: $(ECO_DIR)/final.def
	python3 eco/check_eco.py --start $(LAYOUT_DIR)/final.def --final $(ECO_DIR)/final.def --limit-pct 5

# Whole sign-off of the revision
signoff-eco: $(ECO_DIR)/final.gds
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/eco
