# Four-state runs of the aggregation core's unit testbench in poppy, included by the Makefile
# Every line of RTL_CORE_RUNS runs once from an unknown start, with its outputs in build/rtl_core/poppy.

RTL_CORE_POPPY_DIR ?= build/rtl_core/poppy
RTL_CORE_POPPY_THREADS ?= 2

.PHONY: unit-aggregation-poppy

unit-aggregation-poppy:
	@mkdir -p $(RTL_CORE_POPPY_DIR); \
	failed=0; \
	while read -r arguments; do \
	    name=$$(echo $$arguments | tr -d '+' | tr ' =/' '_-_'); \
	    poppy sim -f tests/unit/aggregation.f --timescale 1ns/1ps --top aggregation_tb --seed 1 \
	        --threads $(RTL_CORE_POPPY_THREADS) --build-threads $(RTL_CORE_POPPY_THREADS) \
	        --cache $(RTL_CORE_POPPY_DIR)/cache $$arguments > $(RTL_CORE_POPPY_DIR)/$$name.log 2>&1; \
	    if [ $$? -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(RTL_CORE_POPPY_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "pass  $$arguments"; \
	    else \
	        echo "FAIL  $$arguments  (see $(RTL_CORE_POPPY_DIR)/$$name.log)"; failed=1; \
	    fi; \
	done < $(RTL_CORE_RUNS); \
	exit $$failed
