# Lane pin register check

LANE_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LANE_CHECK   := python3 flow/check_lane_registers.py --liberty $(LANE_LIBERTY)

.PHONY: lane-registers lane-registers-final

# Check the synthesized and placed netlists
lane-registers: $(BUILD)/synth/zaffre_rda.v $(BUILD)/layout/zaffre_rda_placed.v
	$(LANE_CHECK) $(BUILD)/synth/zaffre_rda.v $(BUILD)/layout/zaffre_rda_placed.v

# Check the routed layouts of the base and both revisions
lane-registers-final: $(BUILD)/layout/final.def $(BUILD)/eco/final.def $(BUILD)/eco_125/final.def
	$(LANE_CHECK) $(BUILD)/layout/final.def $(BUILD)/eco/final.def $(BUILD)/eco_125/final.def
