# SRAM read ceiling of the four-bank derivative

CEILING_LAYOUT ?= $(BUILD)/b4/layout
CEILING_PERIOD ?= 8.70
CEILING_DIR ?= $(BUILD)/b4/ceiling

.PHONY: ceiling-b4

# Time every SRAM read of a routed database at CEILING_PERIOD, then tabulate it against the macro views
# The grade's database is timed with CEILING_LAYOUT=$(BUILD)/b4/eco_128 CEILING_PERIOD=7.81.
ceiling-b4: flow/sram_ceiling.tcl flow/sram_ceiling.py flow/config.tcl $(LAYOUT_SDC)
	@test -n "$(LAYPNR)" || { echo "ceiling: the layout commands are not loaded"; exit 1; }
	@mkdir -p $(CEILING_DIR)
	@rm -f $(CEILING_DIR)/ceiling.txt
	@echo "ceiling: $(CEILING_LAYOUT)/final.odb at $(CEILING_PERIOD) ns, log in $(CEILING_DIR)/sram_ceiling.log"
	@$(LAYOUT_ENV) LAYOUT_DIR=$(CEILING_LAYOUT) BANK_COUNT=4 CEILING_PERIOD=$(CEILING_PERIOD) CEILING_DIR=$(CEILING_DIR) \
	    $(LAYPNR) flow/sram_ceiling.tcl > $(CEILING_DIR)/sram_ceiling.log 2>&1 || \
	    { tail -n 20 $(CEILING_DIR)/sram_ceiling.log; echo "ceiling: timing failed"; exit 1; }
	@grep -h "^sram_ceiling:" $(CEILING_DIR)/sram_ceiling.log
	@python3 flow/sram_ceiling.py $(CEILING_DIR)/read_paths.txt --table $(CEILING_DIR)/ceiling.txt
	@cat $(CEILING_DIR)/ceiling.txt
