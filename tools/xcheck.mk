# Four-state reset check in Poppy

XCHECK_DIR     ?= $(BUILD)/xcheck
XCHECK_NETLIST ?= $(BUILD)/synth/zaffre_rda.v
XCHECK_RTL     ?= $(sort $(wildcard rtl/*.v))
XCHECK_SEED    ?= 1
XCHECK_THREADS ?= 4
XCHECK_KIT     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MEMORIES := $(foreach model,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
                   RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist,\
                   $(XCHECK_KIT)/sg13g2_sram/verilog/$(model).v)
XCHECK_CELLS   := $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
XCHECK_POPPY   := poppy sim +define+FUNCTIONAL --top xcheck_tb --timescale 1ns/1ps --seed $(XCHECK_SEED) \
                  --threads $(XCHECK_THREADS)

# Reset that the fault copy loses: the lane credit counter
XCHECK_FAULT_FILE := rda_lane_ingress.v
XCHECK_FAULT_LINE := credits <= LANE_CREDITS;

.PHONY: xcheck xcheck-netlist xcheck-fault

# Run the bench on one design: $(1) folder, $(2) design files and options
define xcheck_run
	@mkdir -p $(1)
	@echo "xcheck: $(1), log in $(1)/run.log"
	@status=0; $(XCHECK_POPPY) tests/xcheck/xcheck_tb.sv $(2) > $(1)/run.log 2>&1 || status=$$?; \
	    grep '^xcheck:\|^XCHECK' $(1)/run.log; echo $$status > $(1)/status
endef

# Pass only on exit 0 with the bench's own pass line
define xcheck_verdict
	@if [ "$$(cat $(1)/status)" = 0 ] && grep -qx 'XCHECK PASS' $(1)/run.log; then \
	    echo "$(2): PASS"; \
	else \
	    echo "$(2): FAIL"; exit 1; \
	fi
endef

# RTL from an unknown start
xcheck:
	$(call xcheck_run,$(XCHECK_DIR)/rtl,$(XCHECK_RTL) tests/models/sg13g2_slgcp_1.v $(XCHECK_MEMORIES))
	$(call xcheck_verdict,$(XCHECK_DIR)/rtl,xcheck)

# Synthesized netlist from an unknown start, with the kit's cell models and no timing
xcheck-netlist: $(XCHECK_NETLIST)
	$(call xcheck_run,$(XCHECK_DIR)/netlist,-nospecify $(XCHECK_NETLIST) $(XCHECK_CELLS) $(XCHECK_MEMORIES))
	$(call xcheck_verdict,$(XCHECK_DIR)/netlist,xcheck-netlist)

# RTL copy with one control register's reset removed, which must fail on its lane ready
xcheck-fault:
	@rm -rf $(XCHECK_DIR)/fault && mkdir -p $(XCHECK_DIR)/fault/rtl
	cp $(XCHECK_RTL) $(XCHECK_DIR)/fault/rtl/
	@test "$$(grep -c -F '$(XCHECK_FAULT_LINE)' $(XCHECK_DIR)/fault/rtl/$(XCHECK_FAULT_FILE))" = 1 \
	    || { echo "xcheck-fault: FAIL, the reset line was not found once"; exit 1; }
	sed -i '/$(XCHECK_FAULT_LINE)/d' $(XCHECK_DIR)/fault/rtl/$(XCHECK_FAULT_FILE)
	$(call xcheck_run,$(XCHECK_DIR)/fault,$(addprefix $(XCHECK_DIR)/fault/rtl/,$(notdir $(XCHECK_RTL))) tests/models/sg13g2_slgcp_1.v $(XCHECK_MEMORIES))
	@if [ "$$(cat $(XCHECK_DIR)/fault/status)" != 0 ] && grep -q '^XCHECK FAIL' $(XCHECK_DIR)/fault/run.log \
	    && grep -q '^xcheck: det[01]_ready unknown in' $(XCHECK_DIR)/fault/run.log; then \
	    echo "xcheck-fault: PASS, the lost reset made a lane ready unknown"; \
	else \
	    echo "xcheck-fault: FAIL, the lost reset was not caught"; exit 1; \
	fi
