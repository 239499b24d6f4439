# Layout commands

BUILD ?= build
BANK_COUNT ?= 3
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_THREADS ?= 8
LAYOUT_NETLIST ?= $(BUILD)/synth/zaffre_rda.v
LAYOUT_SDC ?= constraints/zaffre_rda.sdc
FLOORPLAN_LIMITS ?= signoff/zaffre_rda.limits.toml
LAYPNR = laypnr -no_splash -threads $(LAYOUT_THREADS) -exit
LAYOUT_ENV = NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR) \
             BANK_COUNT=$(BANK_COUNT) LEVEL=$(LEVEL) THREADS=$(LAYOUT_THREADS)

.PHONY: floorplan place layout-gate check-floorplan layout-picture cts route gds clock-report congestion spare-tracks timing-classes

# Run one stage of flow/ with its log in the layout folder
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1), log in $(LAYOUT_DIR)/logs/$(1).log"
	@$(LAYOUT_ENV) $(LAYPNR) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || \
	    { tail -n 20 $(LAYOUT_DIR)/logs/$(1).log; echo "layout: $(1) failed"; exit 1; }
	@grep -h "^$(1):\|^spares:\|^worst slack\|^tns\|^Design area" $(LAYOUT_DIR)/logs/$(1).log || true
endef

# Floorplan, macros, pins, scan flops and power grid
$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_NETLIST) flow/config.tcl flow/floorplan.tcl flow/gate_groups.tcl
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/macros.odb: $(LAYOUT_DIR)/floorplan.odb flow/macros.tcl
	$(call layout_stage,macros)

$(LAYOUT_DIR)/pins.odb: $(LAYOUT_DIR)/macros.odb flow/pins.tcl
	$(call layout_stage,pins)

$(LAYOUT_DIR)/scan_swap.odb: $(LAYOUT_DIR)/pins.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/power.odb: $(LAYOUT_DIR)/scan_swap.odb flow/power.tcl
	$(call layout_stage,power)

floorplan: $(LAYOUT_DIR)/power.odb

# Global placement and scan stitching
$(LAYOUT_DIR)/place_global.odb: $(LAYOUT_DIR)/power.odb $(LAYOUT_SDC) flow/place_global.tcl flow/spares.tcl flow/gate_places.tcl
	$(call layout_stage,place_global)

$(LAYOUT_DIR)/scan_stitch.odb: $(LAYOUT_DIR)/place_global.odb flow/scan_stitch.tcl
	$(call layout_stage,scan_stitch)

# Gate of the flow through global placement: unmatched constraints,
# unconstrained endpoints, illegal macros and unconnected supplies fail it
layout-gate: $(LAYOUT_DIR)/scan_stitch.odb flow/check_flow.tcl
	$(call layout_stage,check_flow)

# Detailed placement with repair at the slow corner
$(LAYOUT_DIR)/place_detail.odb $(LAYOUT_DIR)/zaffre_rda_placed.v: $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_SDC) flow/place_detail.tcl
	$(call layout_stage,place_detail)

place: $(LAYOUT_DIR)/place_detail.odb

# Floorplan and scan targets of the placed design
check-floorplan: $(LAYOUT_DIR)/place_detail.odb $(LAYOUT_DIR)/place_global.odb flow/check_floorplan.py flow/spares.tcl
	python3 flow/check_floorplan.py --banks $(BANK_COUNT) --limits $(FLOORPLAN_LIMITS) --start $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/place_detail.def

# Picture of the placed design, drawn by OpenROAD, since the router draws none
layout-picture: $(LAYOUT_DIR)/place_detail.odb flow/picture.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(LAYOUT_THREADS) -exit flow/picture.tcl

# Clock trees with setup and hold repair at both corners
$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/place_detail.odb $(LAYOUT_SDC) flow/cts.tcl
	$(call layout_stage,cts)

cts: $(LAYOUT_DIR)/cts.odb

# Skew and insertion delay of each clock at both corners, on the extracted layout
CLOCK_STAGE ?= final
CLOCK_SPEF ?= $(LAYOUT_DIR)/final.spef
clock-report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb flow/clock_report.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	@$(LAYOUT_ENV) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SPEF=$(CLOCK_SPEF) $(LAYPNR) flow/clock_report.tcl \
	    > $(LAYOUT_DIR)/logs/clock_report.log 2>&1 || \
	    { tail -n 20 $(LAYOUT_DIR)/logs/clock_report.log; echo "layout: clock report failed"; exit 1; }
	@echo "layout: clock report in $(LAYOUT_DIR)/reports/clocks.txt"

# Global and detailed routing, fill and extracted timing
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/cts.odb flow/route.tcl flow/classes.tcl
	$(call layout_stage,route)

route: $(LAYOUT_DIR)/final.odb

# GDS of the routed layout, merged with the kit's cell and SRAM layouts
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(LAYOUT_DIR)/final.def --gds $@ > $(LAYOUT_DIR)/logs/stream_gds.log 2>&1 || \
	    { tail -n 20 $(LAYOUT_DIR)/logs/stream_gds.log; echo "layout: streaming failed"; exit 1; }
	@grep "^stream_gds:" $(LAYOUT_DIR)/logs/stream_gds.log

gds: $(LAYOUT_DIR)/final.gds

# Global-route congestion picture and free tracks of the routed layout
# OpenROAD cannot open laypnr's database and leaves its heat map empty without a window, so KLayout draws
# the router's gcell figures.
CONGESTION_PICTURE ?= $(LAYOUT_DIR)/reports/congestion.png
CONGESTION_AREAS ?= east_spine:740,1300,900,1600 east_margin:1575,1300,1591,1600
congestion: $(LAYOUT_DIR)/final.odb flow/congestion.tcl flow/congestion_picture.py flow/free_tracks.tcl flow/tracks.tcl
	$(call layout_stage,congestion)
	@$(PYTHON_EXE) flow/congestion_picture.py --grid $(LAYOUT_DIR)/reports/congestion_grid.txt --png $(CONGESTION_PICTURE) \
	    $(addprefix --area ,$(CONGESTION_AREAS)) > $(LAYOUT_DIR)/logs/congestion_picture.log 2>&1 || \
	    { tail -n 20 $(LAYOUT_DIR)/logs/congestion_picture.log; echo "layout: congestion picture failed"; exit 1; }
	@grep "^congestion_picture:" $(LAYOUT_DIR)/logs/congestion_picture.log
	$(call layout_stage,free_tracks)
	@cat $(LAYOUT_DIR)/reports/free_tracks.txt

# Free routing tracks around each spare group of the routed layout
spare-tracks: $(LAYOUT_DIR)/final.odb flow/spare_tracks.tcl flow/tracks.tcl
	$(call layout_stage,spare_tracks)
	@cat $(LAYOUT_DIR)/reports/spare_tracks.txt

# Setup endpoints by class at the placed stage, or at the routed one with its extraction
CLASS_STAGE ?= place_detail
timing-classes: $(LAYOUT_DIR)/$(CLASS_STAGE).odb flow/timing_classes.tcl flow/classes.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	@$(LAYOUT_ENV) CLASS_STAGE=$(CLASS_STAGE) CLASS_SPEF=$(if $(filter final,$(CLASS_STAGE)),$(LAYOUT_DIR)/final.spef) \
	    $(LAYPNR) flow/timing_classes.tcl > $(LAYOUT_DIR)/logs/timing_classes_$(CLASS_STAGE).log 2>&1 || \
	    { tail -n 20 $(LAYOUT_DIR)/logs/timing_classes_$(CLASS_STAGE).log; echo "layout: timing classes failed"; exit 1; }
	@grep -h "^timing_classes:" $(LAYOUT_DIR)/logs/timing_classes_$(CLASS_STAGE).log
	@cat $(LAYOUT_DIR)/reports/$(CLASS_STAGE)_classes.txt
