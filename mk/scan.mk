# Scan shift simulation

SCAN_DIR        ?= $(BUILD)/scan
SCAN_NETLIST    ?= $(BUILD)/layout/zaffre_rda_placed.v
SCAN_STITCH_LOG ?= $(dir $(SCAN_NETLIST))logs/scan_stitch.log
SCAN_THREADS    ?= 4
SCAN_KIT        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MACROS     := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SCAN_CELL_LIB   := $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MACRO_LIBS := $(foreach macro,$(SCAN_MACROS),$(SCAN_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
SCAN_MODELS     := $(foreach model,$(SCAN_MACROS) RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist,\
                   $(SCAN_KIT)/sg13g2_sram/verilog/$(model).v)
SCAN_SOURCES    := tests/scan/scan_shift_tb.sv $(SCAN_DIR)/cells.v tests/models/sg13g2_slgcp_1.v $(SCAN_MODELS)
SCAN_TRACE      := python3 tests/scan/scan_chains.py $(SCAN_CELL_LIB:%=--liberty %) $(SCAN_MACRO_LIBS:%=--liberty %)
SCAN_VERILATOR  := verilator --binary --timing -j $(SCAN_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -DFUNCTIONAL --x-initial unique --x-assign unique \
                   --top-module scan_shift_tb -I$(SCAN_DIR) -o scan_shift_tb

.PHONY: scan-sim scan-sim-fault

# Model the cells from the kit's Liberty
# The Liberty reader leaves out the clock gate, which has no plain function,
# so tests/models holds its model.
$(SCAN_DIR)/cells.v: $(SCAN_CELL_LIB)
	@mkdir -p $(SCAN_DIR)
	yosys -q -l $(SCAN_DIR)/cells.log -p "read_liberty -ignore_miss_func $(SCAN_CELL_LIB); write_verilog -noattr $@"

# Trace the chains of the placed netlist
# The simulator reads a copy in which every net named like an instance is
# renamed, because it refuses a net and an instance of one name.
$(SCAN_DIR)/scan_chains.vh $(SCAN_DIR)/good/netlist.v &: $(SCAN_NETLIST) $(SCAN_STITCH_LOG) tests/scan/scan_chains.py
	@mkdir -p $(SCAN_DIR)/good
	@rm -f $(SCAN_DIR)/scan_chains.vh
	$(SCAN_TRACE) $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH_LOG) --table $(SCAN_DIR)/chains.txt \
	    --header $(SCAN_DIR)/scan_chains.vh --sim-copy $(SCAN_DIR)/good/netlist.v
	@test -s $(SCAN_DIR)/scan_chains.vh

# Break chain 3 in a copy by skipping one flop, and see the tracer fail on it
$(SCAN_DIR)/fault/netlist.v: $(SCAN_NETLIST) $(SCAN_STITCH_LOG) tests/scan/scan_chains.py
	@mkdir -p $(SCAN_DIR)/fault
	$(SCAN_TRACE) $(SCAN_NETLIST) --broken $(SCAN_DIR)/fault/broken.v --break-chain 3 > $(SCAN_DIR)/fault/make.log
	@status=0; $(SCAN_TRACE) $(SCAN_DIR)/fault/broken.v --stitch-log $(SCAN_STITCH_LOG) \
	    --sim-copy $@.tmp > $(SCAN_DIR)/fault/trace.log 2>&1 || status=$$?; \
	    grep ERROR $(SCAN_DIR)/fault/trace.log; \
	    if [ $$status -eq 0 ]; then echo "scan-sim-fault: FAIL, the tracer passed the broken chain"; exit 1; fi
	@mv $@.tmp $@

# Build a bench for a netlist copy
$(SCAN_DIR)/%/obj/scan_shift_tb: $(SCAN_DIR)/%/netlist.v $(SCAN_DIR)/scan_chains.vh $(SCAN_SOURCES)
	@echo "scan: building the $* bench, log in $(SCAN_DIR)/$*/build.log"
	@rm -rf $(SCAN_DIR)/$*/obj
	@$(SCAN_VERILATOR) --Mdir $(SCAN_DIR)/$*/obj $(SCAN_SOURCES) $< > $(SCAN_DIR)/$*/build.log 2>&1 \
	    || { tail -n 20 $(SCAN_DIR)/$*/build.log; exit 1; }

# Run a bench: $(1) netlist copy
define scan_run
	@echo "scan: shifting $(1), log in $(SCAN_DIR)/$(1)/run.log"
	@status=0; $(SCAN_DIR)/$(1)/obj/scan_shift_tb +verilator+rand+reset+2 > $(SCAN_DIR)/$(1)/run.log 2>&1 || status=$$?; \
	    grep '^scan shift: chain\|^SCAN\|expected' $(SCAN_DIR)/$(1)/run.log; echo $$status > $(SCAN_DIR)/$(1)/status
endef

# Shift patterns through every chain of the placed netlist at once
scan-sim: $(SCAN_DIR)/good/obj/scan_shift_tb
	$(call scan_run,good)
	@if [ "$$(cat $(SCAN_DIR)/good/status)" = 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/good/run.log \
	    && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/good/run.log; then \
	    echo "scan-sim: PASS"; \
	else \
	    echo "scan-sim: FAIL"; exit 1; \
	fi

# Shift the broken copy with the good chain table and expect chain 3 to fail
scan-sim-fault: $(SCAN_DIR)/fault/obj/scan_shift_tb
	@grep 'wrote' $(SCAN_DIR)/fault/make.log
	@grep ERROR $(SCAN_DIR)/fault/trace.log
	$(call scan_run,fault)
	@if [ "$$(cat $(SCAN_DIR)/fault/status)" != 0 ] && grep -q '^SCAN FAIL' $(SCAN_DIR)/fault/run.log \
	    && grep -q '^scan shift: chain 3 on core_clk, [0-9]* flops, [0-9]* bits checked, [1-9]' $(SCAN_DIR)/fault/run.log; then \
	    echo "scan-sim-fault: PASS, the broken chain failed"; \
	else \
	    echo "scan-sim-fault: FAIL, the broken chain was not caught"; exit 1; \
	fi
