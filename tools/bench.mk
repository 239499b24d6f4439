# Testbench runs in Poppy

BENCH_RUNS ?= test=workload test=hot_bucket test=chain test=pool_full test=config_flush \
              test=threshold test=boxes test=core_reset test=rpt_reset test=backpressure \
              test=random,seed=1,rounds=2 test=flush_edges
BENCH_PERIOD_NS ?= 8.7
POPPY_BENCH_DIR ?= build/bench/poppy

.PHONY: bench-poppy
bench-poppy:
	@mkdir -p $(POPPY_BENCH_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    args="+$$(echo $$run | sed 's/,/ +/g')"; \
	    log="$(POPPY_BENCH_DIR)/$$(echo $$run | tr '=,' '_-').log"; \
	    echo "poppy sim $$args"; \
	    timeout 600 poppy sim -f tb/bench.f --top zaffre_rda_tb --timescale 1ns/1ps --threads 2 \
	        --cache $(POPPY_BENCH_DIR)/cache $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	        echo "  failed, see $$log"; failed=1; \
	    else \
	        grep '^FIGURE' $$log | sed 's/^/  /'; echo "  passed"; \
	    fi; \
	done; \
	exit $$failed
