# Synthesis and equivalence commands

BUILD ?= build
BANK_COUNT ?= 3
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
RTL_FILES = $(sort $(wildcard rtl/*.v))
SYNTH_DIR = $(BUILD)/synth
PLACED_NETLIST ?= $(BUILD)/layout/zaffre_rda_placed.v
EQCHECK_WALL_S ?= 3600
comma := ,
space := $(subst ,, )
SLOW_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))

.PHONY: synth eqcheck-synth eqcheck-place synth-settings

# Synthesis
synth: $(SYNTH_DIR)/zaffre_rda.v

# Rebuild when the bank count or the period changes, since no file shows them
SYNTH_SETTINGS = BANK_COUNT=$(BANK_COUNT) CORE_PERIOD=$(CORE_PERIOD)$(if $(CLOCK_GATING), CLOCK_GATING=$(CLOCK_GATING))

$(SYNTH_DIR)/settings: synth-settings
	mkdir -p $(SYNTH_DIR)
	echo "$(SYNTH_SETTINGS)" | cmp -s - $@ || echo "$(SYNTH_SETTINGS)" > $@

$(SYNTH_DIR)/zaffre_rda.v: $(RTL_FILES) constraints/zaffre_rda.sdc tools/synth.tcl $(SYNTH_DIR)/settings
	mkdir -p $(SYNTH_DIR)
	@echo "synth: log in $(SYNTH_DIR)/synth.log"
	BANK_COUNT=$(BANK_COUNT) CLOCK_GATING=$(CLOCK_GATING) gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/counts.txt

# Write an equivalence job: $(1) folder, $(2) reference, $(3) netlist, $(4) extra keys.
# The checker refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs one level below.
define eqcheck_job
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(2).boxes $(1)/in/
	cp $(3) $(1)/in/netlist.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/$(notdir $(2))', 'in/$(notdir $(2)).boxes']" \
	    "  - ['in/netlist.v', 'in/$(notdir $(2)).boxes']" \
	    "verilog_design1_top: 'zaffre_rda'" \
	    "verilog_design2_top: 'zaffre_rda'" \
	    "liberty_files: [$(SLOW_LIB_LIST)]" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'rpt_clk']" \
	    "control_rule: off" \
	    "threads: 4" \
	    "budget_wall_s: $(EQCHECK_WALL_S)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    $(if $(CLOCK_GATING),"clock_gates: as_enables") \
	    $(4) > $(1)/job.yaml
endef

# Synthesized netlist against the RTL, register by register
eqcheck-synth: $(SYNTH_DIR)/zaffre_rda.v
	$(call eqcheck_job,$(SYNTH_DIR)/eqcheck,$(SYNTH_DIR)/reference.v,$<,"hints: ['in/stages']")
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/eqcheck/in/stages
	cd $$(realpath $(SYNTH_DIR)/eqcheck) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -n 3 eqcheck.out; exit $$status

# Placed netlist against the RTL, in functional mode: scan_en held low, and the
# scan outputs taken off both sides since the RTL ties them low
eqcheck-place: $(PLACED_NETLIST)
	mkdir -p $(BUILD)/eqcheck_place
	gatesyn ref --top zaffre_rda -G BANK_COUNT=$(BANK_COUNT) \
	    $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(BUILD)/eqcheck_place/reference.v $(RTL_FILES)
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s*\[8:0\]\s*scan_out\s*;/wire [8:0] scan_out;/' \
	    $< > $(BUILD)/eqcheck_place/netlist.v
	$(call eqcheck_job,$(BUILD)/eqcheck_place/job,$(BUILD)/eqcheck_place/reference.v,$(BUILD)/eqcheck_place/netlist.v,"constants: {scan_en: 0}")
	cd $$(realpath $(BUILD)/eqcheck_place/job) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -n 3 eqcheck.out; exit $$status
