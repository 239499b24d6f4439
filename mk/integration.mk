# Integration-note tables

HANDOFF_DIR ?= $(BUILD)/handoff/base
RUN ?=

.PHONY: integration-tables

# Rewrite the clock-latency and port-budget tables of the integration notes from one folder of views.
# RUN names the run that wrote the views, and the tables cite it. TABLES_VARIANT names a derivative's
# tables, such as "four banks", whose markers carry that name.
integration-tables:
	@test -n "$(RUN)" || { echo "integration-tables: name the run that wrote the views, for example RUN=release_1_1"; exit 1; }
	python3 flow/integration_tables.py $(HANDOFF_DIR) --core-period $(or $(CORE_PERIOD),8.70) --run $(RUN) \
	    $(if $(TABLES_VARIANT),--variant "$(TABLES_VARIANT)")
