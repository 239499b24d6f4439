# Bucket write latency check

LATENCY_BUILD   := build/latency
LATENCY_THREADS ?= 2
LATENCY_DEFINES ?=
LATENCY_FLAGS   := --binary --timing -j $(LATENCY_THREADS) --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style --top-module latency_tb

.PHONY: latency latency-fault

latency:
	@echo "latency: building"
	@rm -rf $(LATENCY_BUILD)/design
	@mkdir -p $(LATENCY_BUILD)
	verilator $(LATENCY_FLAGS) $(LATENCY_DEFINES) --Mdir $(LATENCY_BUILD)/design -f tests/latency/latency.f > $(LATENCY_BUILD)/design.build.log 2>&1 \
	  || { tail -20 $(LATENCY_BUILD)/design.build.log; exit 1; }
	@status=0; $(LATENCY_BUILD)/design/Vlatency_tb > $(LATENCY_BUILD)/design.log 2>&1 || status=$$?; \
	grep '^latency:' $(LATENCY_BUILD)/design.log; \
	[ $$status -eq 0 ] && grep -qx 'latency: PASS' $(LATENCY_BUILD)/design.log

# Apply the extra-stage fault to a copy and expect the bench to fail there
latency-fault:
	@echo "latency-fault: applying tests/faults/latency_extra_stage.patch to a copy"
	@rm -rf $(LATENCY_BUILD)/fault
	@mkdir -p $(LATENCY_BUILD)/fault
	cp -r rtl tests $(LATENCY_BUILD)/fault/
	patch -p1 -d $(LATENCY_BUILD)/fault < tests/faults/latency_extra_stage.patch
	cd $(LATENCY_BUILD)/fault && verilator $(LATENCY_FLAGS) $(LATENCY_DEFINES) --Mdir obj -f tests/latency/latency.f > build.log 2>&1 \
	  || { tail -20 build.log; exit 1; }
	@status=0; $(LATENCY_BUILD)/fault/obj/Vlatency_tb > $(LATENCY_BUILD)/fault/run.log 2>&1 || status=$$?; \
	grep '^latency:' $(LATENCY_BUILD)/fault/run.log | tail -4; \
	if [ $$status -ne 0 ] && grep -qx 'latency: FAIL' $(LATENCY_BUILD)/fault/run.log \
	   && grep -q 'cycles after its handshake' $(LATENCY_BUILD)/fault/run.log; then \
	  echo "latency-fault: PASS, the bench failed on the extra stages"; \
	else \
	  echo "latency-fault: FAIL, the bench did not catch the extra stages"; exit 1; \
	fi
