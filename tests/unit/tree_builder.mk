# Unit testbench of the tree builder, included by the Makefile
# Builds in Verilator under build/rtl_builder and runs the bench once for each seed of RTL_BUILDER_SEEDS, each from
# a random start state of its own. A run passes when its last line is BENCH PASS, and the target fails on any other
# ending.

RTL_BUILDER_DIR ?= build/rtl_builder
RTL_BUILDER_THREADS ?= 2
RTL_BUILDER_SEEDS ?= 1 2 3 4
RTL_BUILDER_BENCH := $(RTL_BUILDER_DIR)/obj/tree_builder_tb
RTL_BUILDER_SOURCES := $(shell cat tests/unit/tree_builder.f)

.PHONY: unit-builder

$(RTL_BUILDER_BENCH): tests/unit/tree_builder.mk tests/unit/tree_builder.f $(RTL_BUILDER_SOURCES)
	mkdir -p $(RTL_BUILDER_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(RTL_BUILDER_THREADS) --top-module tree_builder_tb \
	    --x-assign unique --x-initial unique -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD \
	    --Mdir $(RTL_BUILDER_DIR)/obj -o tree_builder_tb -f tests/unit/tree_builder.f \
	    > $(RTL_BUILDER_DIR)/build.log 2>&1 || { tail -n 30 $(RTL_BUILDER_DIR)/build.log; exit 1; }

unit-builder: $(RTL_BUILDER_BENCH)
	@failed=0; \
	for seed in $(RTL_BUILDER_SEEDS); do \
	    $(RTL_BUILDER_BENCH) +verilator+rand+reset+2 +verilator+seed+$$seed > $(RTL_BUILDER_DIR)/seed_$$seed.log 2>&1; \
	    if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(RTL_BUILDER_DIR)/seed_$$seed.log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "pass  seed $$seed  $$(grep '^trees ' $(RTL_BUILDER_DIR)/seed_$$seed.log)"; \
	    else \
	        echo "FAIL  seed $$seed  (see $(RTL_BUILDER_DIR)/seed_$$seed.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed
