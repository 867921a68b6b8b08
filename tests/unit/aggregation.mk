# Unit testbench of the aggregation core, included by the Makefile
# Builds in Verilator under build/rtl_core and runs every line of RTL_CORE_RUNS, each from a
# random start state of its own. A run passes when its last line is BENCH PASS, and the target fails on any other
# ending.

RTL_CORE_DIR ?= build/rtl_core
RTL_CORE_THREADS ?= 2
RTL_CORE_BENCH := $(RTL_CORE_DIR)/obj/aggregation_tb
RTL_CORE_RUNS ?= tests/unit/aggregation_runs.txt
RTL_CORE_SOURCES := $(shell cat tests/unit/aggregation.f)

.PHONY: unit-aggregation

$(RTL_CORE_BENCH): tests/unit/aggregation.mk tests/unit/aggregation.f $(RTL_CORE_SOURCES)
	mkdir -p $(RTL_CORE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(RTL_CORE_THREADS) --top-module aggregation_tb \
	    --x-assign unique --x-initial unique -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD \
	    --Mdir $(RTL_CORE_DIR)/obj -o aggregation_tb -f tests/unit/aggregation.f > $(RTL_CORE_DIR)/build.log 2>&1 || { tail -n 30 $(RTL_CORE_DIR)/build.log; exit 1; }

unit-aggregation: $(RTL_CORE_BENCH)
	@failed=0; start=0; \
	while read -r arguments; do \
	    start=$$((start + 1)); \
	    name=$$(echo $$arguments | tr -d '+' | tr ' =/' '_-_'); \
	    $(RTL_CORE_BENCH) $$arguments +verilator+rand+reset+2 +verilator+seed+$$start > $(RTL_CORE_DIR)/$$name.log 2>&1; \
	    if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(RTL_CORE_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "pass  $$arguments  $$(grep '^test ' $(RTL_CORE_DIR)/$$name.log)"; \
	    else \
	        echo "FAIL  $$arguments  (see $(RTL_CORE_DIR)/$$name.log)"; failed=1; \
	    fi; \
	done < $(RTL_CORE_RUNS); \
	exit $$failed
