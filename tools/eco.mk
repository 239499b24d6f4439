# Timing ECO commands

ECO_DIR ?= $(BUILD)/eco
ECO_125_DIR ?= $(BUILD)/eco_125
ECO_128_DIR ?= $(BUILD)/eco_128
ECO_ENV = NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) BANK_COUNT=$(BANK_COUNT) THREADS=$(LAYOUT_THREADS)

.PHONY: eco eco-125 eco-128

# One round: $(1) revision folder, $(2) period, $(3) round, $(4) folder and $(5) stage that it starts from
define eco_round
$(1)/round$(3).odb $(1)/round$(3).def $(1)/round$(3).spef: $(4)/$(5).odb eco/eco_round.tcl flow/config.tcl $(LAYOUT_SDC)
	@mkdir -p $(1)/logs
	@echo "eco: round $(3) at $(2) ns, log in $(1)/logs/round$(3).log"
	@$(ECO_ENV) LAYOUT_DIR=$(1) CORE_PERIOD=$(2) ECO_ROUND=$(3) ECO_START_DIR=$(4) ECO_START_STAGE=$(5) \
	    $(LAYPNR) eco/eco_round.tcl > $(1)/logs/round$(3).log 2>&1 || \
	    { tail -n 20 $(1)/logs/round$(3).log; echo "eco: round $(3) failed"; exit 1; }
	@grep -h "^eco:" $(1)/logs/round$(3).log
endef

# The last round is the revision's layout: $(1) revision folder, $(2) last round
define eco_final
$(1)/final.odb $(1)/final.def $(1)/final.spef $(1)/zaffre_rda_final.v: $(1)/round$(2).odb
	for suffix in odb def spef; do cp $(1)/round$(2).$$$$suffix $(1)/final.$$$$suffix; done
	for corner in slow fast; do cp $(1)/round$(2)_$$$$corner.spef $(1)/final_$$$$corner.spef; done
	cp $(1)/zaffre_rda_round$(2).v $(1)/zaffre_rda_final.v
endef

# 120 MHz revision
$(eval $(call eco_round,$(ECO_DIR),8.33,1,$(LAYOUT_DIR),final))
$(eval $(call eco_final,$(ECO_DIR),1))

eco: $(ECO_DIR)/final.odb

# 125 MHz revision
$(eval $(call eco_round,$(ECO_125_DIR),8.00,1,$(LAYOUT_DIR),final))
$(eval $(call eco_final,$(ECO_125_DIR),1))

eco-125: $(ECO_125_DIR)/final.odb

# 128 MHz grade of the four-bank derivative, made in the derivative's build folder: make b4-eco-128
ifeq ($(BANK_COUNT),4)
$(eval $(call eco_round,$(ECO_128_DIR),7.81,1,$(LAYOUT_DIR),final))
$(eval $(call eco_final,$(ECO_128_DIR),1))

eco-128: $(ECO_128_DIR)/final.odb
else
eco-128:
	@echo "eco: the 128 MHz grade belongs to the four-bank derivative: make b4-eco-128"; exit 1
endif
