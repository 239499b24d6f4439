# GDS and checks of the timing ECO revisions

ECO_DIR ?= $(BUILD)/eco
ECO_125_DIR ?= $(BUILD)/eco_125
ECO_128_DIR ?= $(BUILD)/eco_128
ECO_SIGNOFF_CONFIG = signoff/zaffre_rda_120.toml
ECO_125_SIGNOFF_CONFIG = signoff/zaffre_rda_125.toml

.PHONY: eco-gds eco-check signoff-eco eco-125-gds eco-125-check signoff-eco-125 eco-125-picture \
        eco-128-gds eco-128-check eco-128-picture

# Stream a revision's layout: $(1) revision folder
define eco_stream
$(1)/final.gds: $(1)/final.def flow/stream_gds.py
	$$(PYTHON_EXE) flow/stream_gds.py --def $(1)/final.def --gds $$@ > $(1)/logs/stream_gds.log 2>&1 || \
	    { tail -n 20 $(1)/logs/stream_gds.log; echo "eco: streaming failed"; exit 1; }
	@grep "^stream_gds:" $(1)/logs/stream_gds.log
endef

$(eval $(call eco_stream,$(ECO_DIR)))
$(eval $(call eco_stream,$(ECO_125_DIR)))
$(eval $(call eco_stream,$(ECO_128_DIR)))

# 120 MHz revision
eco-gds: $(ECO_DIR)/final.gds

# Hold the revision to the frozen macros and to 5% of the instances
eco-check: $(ECO_DIR)/final.def
	python3 eco/check_eco.py --start $(LAYOUT_DIR)/final.def --final $(ECO_DIR)/final.def --limit-pct 5

signoff-eco: $(ECO_DIR)/final.gds
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/eco

# 125 MHz revision
eco-125-gds: $(ECO_125_DIR)/final.gds

eco-125-check: $(ECO_125_DIR)/final.def
	python3 eco/check_eco.py --start $(LAYOUT_DIR)/final.def --final $(ECO_125_DIR)/final.def --limit-pct 5

signoff-eco-125: $(ECO_125_DIR)/final.gds
	signoff run $(ECO_125_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/eco_125

# 128 MHz grade of the four-bank derivative, in its build folder: make b4-eco-128-gds b4-eco-128-check
eco-128-gds: $(ECO_128_DIR)/final.gds

eco-128-check: $(ECO_128_DIR)/final.def
	python3 eco/check_eco.py --start $(LAYOUT_DIR)/final.def --final $(ECO_128_DIR)/final.def --limit-pct 5

# Picture of a revision with the cells that its rounds added, resized or moved: $(1) revision folder, $(2) name
# OpenROAD draws it, since the router draws none.
define eco_picture
	cat $(1)/reports/round*_changed.txt > $(1)/reports/changed.txt
	LAYOUT_DIR=$(1) PICTURE_STAGE=final PICTURE_MARK=$(1)/reports/changed.txt \
	    PICTURE=$(1)/reports/$(2).png PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(LAYOUT_THREADS) -exit flow/picture.tcl
endef

eco-125-picture: $(ECO_125_DIR)/final.def flow/picture.tcl
	$(call eco_picture,$(ECO_125_DIR),eco_125)

eco-128-picture: $(ECO_128_DIR)/final.def flow/picture.tcl
	$(call eco_picture,$(ECO_128_DIR),eco_b4_128)
