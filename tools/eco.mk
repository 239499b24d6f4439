# Timing ECO commands

ECO_DIR ?= $(BUILD)/eco
ECO_PERIOD = 8.33
ECO_ROUNDS = 1
ECO_ENV = NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(ECO_DIR) BANK_COUNT=$(BANK_COUNT) \
          THREADS=$(LAYOUT_THREADS) CORE_PERIOD=$(ECO_PERIOD)

.PHONY: eco

# One round: $(1) round, $(2) folder and $(3) stage that it starts from
define eco_round
$(ECO_DIR)/round$(1).odb $(ECO_DIR)/round$(1).def $(ECO_DIR)/round$(1).spef: $(2)/$(3).odb eco/eco_round.tcl $(LAYOUT_SDC)
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco: round $(1), log in $(ECO_DIR)/logs/round$(1).log"
	@$(ECO_ENV) ECO_ROUND=$(1) ECO_START_DIR=$(2) ECO_START_STAGE=$(3) $(LAYPNR) eco/eco_round.tcl \
	    > $(ECO_DIR)/logs/round$(1).log 2>&1 || \
	    { tail -n 20 $(ECO_DIR)/logs/round$(1).log; echo "eco: round $(1) failed"; exit 1; }
	@grep -h "^eco:" $(ECO_DIR)/logs/round$(1).log
endef

$(eval $(call eco_round,1,$(LAYOUT_DIR),final))

# The last round is the revision's layout
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.spef $(ECO_DIR)/zaffre_rda_final.v: $(ECO_DIR)/round$(ECO_ROUNDS).odb
	for suffix in odb def spef; do cp $(ECO_DIR)/round$(ECO_ROUNDS).$$suffix $(ECO_DIR)/final.$$suffix; done
	cp $(ECO_DIR)/zaffre_rda_round$(ECO_ROUNDS).v $(ECO_DIR)/zaffre_rda_final.v

eco: $(ECO_DIR)/final.odb
