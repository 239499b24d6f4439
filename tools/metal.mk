# Metal-only revision commands

METAL_DIR ?= $(BUILD)/metal
METAL_SOURCES = $(METAL_DIR)/src
METAL_SYNTH_DIR = $(METAL_DIR)/synth

.PHONY: metal-synth metal-layout

# Synthesis of the patched RTL, the reference of the revision's equivalence
metal-synth: $(METAL_SYNTH_DIR)/zaffre_rda.v

$(METAL_SYNTH_DIR)/zaffre_rda.v: $(METAL_SOURCES)/rtl.stamp constraints/zaffre_rda.sdc tools/synth.tcl
	mkdir -p $(METAL_SYNTH_DIR)
	@echo "metal: synthesis log in $(METAL_SYNTH_DIR)/synth.log"
	RTL_DIR=$(METAL_SOURCES)/rtl BANK_COUNT=3 gatesyn --run-record $(METAL_SYNTH_DIR)/synth.run.json tools/synth.tcl $(METAL_SYNTH_DIR) \
	    > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(METAL_SYNTH_DIR)/counts.txt

# The change on the released routed database, with its extraction and timing
metal-layout: $(METAL_DIR)/final.odb

$(METAL_DIR)/final.odb $(METAL_DIR)/final.def $(METAL_DIR)/zaffre_rda_final.v: $(LAYOUT_DIR)/final.odb eco/metal.tcl flow/config.tcl $(LAYOUT_SDC)
	@mkdir -p $(METAL_DIR)/logs
	@echo "metal: layout change, log in $(METAL_DIR)/logs/metal.log"
	@NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) BANK_COUNT=3 THREADS=$(LAYOUT_THREADS) \
	    LAYOUT_DIR=$(METAL_DIR) METAL_START_DIR=$(LAYOUT_DIR) \
	    $(LAYPNR) eco/metal.tcl > $(METAL_DIR)/logs/metal.log 2>&1 || \
	    { tail -n 20 $(METAL_DIR)/logs/metal.log; echo "metal: layout change failed"; exit 1; }
	@grep -h "^metal:" $(METAL_DIR)/logs/metal.log
