# Hand-off views

BUILD ?= build
HANDOFF_LAYOUT ?= $(BUILD)/layout
HANDOFF_DIR ?= $(BUILD)/handoff/base
HANDOFF_THREADS ?= 4
HANDOFF_SDC ?= constraints/zaffre_rda.sdc
CORE_PERIOD ?=
HANDOFF_SESSIONS = physical sdc-func-slow sdc-func-typical sdc-func-fast sdc-shift-slow sdc-shift-typical sdc-shift-fast \
    liberty-slow liberty-typical liberty-fast
HANDOFF_TIMING = timing-func-slow timing-func-typical timing-func-fast timing-shift-slow timing-shift-typical timing-shift-fast
HANDOFF_SIGNOFF ?= $(if $(filter $(BUILD)/layout,$(HANDOFF_LAYOUT)),$(BUILD)/signoff/full)
HANDOFF_INPUTS = final.odb final.def final.spef final.gds

.PHONY: handoff check-handoff

# Write every view in a session of its own, then check them against the routed DEF.
# The constraints are written by OpenROAD, whose clock-arrival reading is sign-off's, and the
# check times the views in OpenROAD too.
# The routed layout is read as it stands and never rebuilt from here, so it is no prerequisite.
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	    test -s $(HANDOFF_LAYOUT)/$$file || { echo "handoff: $(HANDOFF_LAYOUT)/$$file is missing"; exit 1; }; \
	done
	@test "$$(realpath -m $(HANDOFF_DIR))" != "$$(realpath -m $(HANDOFF_LAYOUT))" || \
	    { echo "handoff: HANDOFF_DIR must not be the layout folder"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs
	@rm -f $(HANDOFF_DIR)/zaffre_rda*
	@echo "handoff: views of $(HANDOFF_LAYOUT) into $(HANDOFF_DIR), core period $(or $(CORE_PERIOD),8.70) ns"
	@for session in $(HANDOFF_SESSIONS); do \
	    log=$(HANDOFF_DIR)/logs/$$session.log; start=$$(date +%s); \
	    case $$session in sdc-*) tool="openroad -no_init";; *) tool=laypnr;; esac; \
	    echo "handoff: $$session in $${tool%% *}, log in $$log"; \
	    LAYOUT_DIR=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SESSION=$$session SDC=$(HANDOFF_SDC) \
	    CORE_PERIOD=$(CORE_PERIOD) THREADS=$(HANDOFF_THREADS) \
	        $$tool -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $$log 2>&1 || \
	        { tail -n 20 $$log; echo "handoff: $$session failed"; exit 1; }; \
	    grep -h "^handoff:" $$log; \
	    echo "handoff: $$session done in $$(( $$(date +%s) - start )) s"; \
	done
	@$(MAKE) --no-print-directory check-handoff HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) CORE_PERIOD=$(CORE_PERIOD)

# Time the views one corner and mode a session, then compare them with the DEF and with sign-off's slacks.
# A session that fails leaves its figures out, and the comparison fails on them. The base layout's views
# are compared with sign-off's run in build/signoff/full, and others only where HANDOFF_SIGNOFF is given.
check-handoff:
	@rm -rf $(HANDOFF_DIR)/timing
	@mkdir -p $(HANDOFF_DIR)/logs
	@for session in $(HANDOFF_TIMING); do \
	    log=$(HANDOFF_DIR)/logs/$$session.log; \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SESSION=$$session THREADS=$(HANDOFF_THREADS) \
	        openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $$log 2>&1 || \
	        { tail -n 20 $$log; echo "check-handoff: $$session failed, log in $$log"; }; \
	    grep -h "^handoff: .* mode, " $$log || true; \
	done
	python3 flow/check_handoff.py --core-period $(or $(CORE_PERIOD),8.70) $(if $(HANDOFF_SIGNOFF),--signoff $(HANDOFF_SIGNOFF)) \
	    $(HANDOFF_LAYOUT)/final.def $(HANDOFF_DIR)
