# Reset check in poppy from an unknown and from random start states, included by the Makefile

XCHECK_DIR ?= build/xcheck
XCHECK_SEED ?= 1
XCHECK_RANDOM_STARTS ?= 1 2 3
XCHECK_DESIGN ?= design.json

# Sources
# The RTL comes from the design description when it exists. The clock gate
# cell takes the kit's own behavioural model, which poppy runs as it is.
XCHECK_RTL ?= $(if $(wildcard $(XCHECK_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XCHECK_DESIGN)),$(sort $(wildcard rtl/*.sv)))
XCHECK_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_MODELS ?= $(sort $(wildcard tb/sram/*.v))
XCHECK_BENCH ?= tests/xcheck/xcheck_tb.sv
XCHECK_SOURCES = $(XCHECK_RTL) $(XCHECK_CELLS) $(XCHECK_MODELS) $(XCHECK_BENCH)

# Runs
# The four-state run starts every register and latch unknown. A gated
# register's clock is then unknown too, which simulates as an edge, so a
# clock gate closed during reset is found by the runs from random two-state
# starts of the design instead. Only a clean exit with the pass line passes,
# so a missing tool, file or model fails the check.
XCHECK_POPPY = poppy sim --timescale 1ns/1ps --threads 1 --seed $(XCHECK_SEED) --top xcheck_tb
XCHECK_RESULT = status=$$?; \
    grep -E 'xcheck:|XCHECK|rror' $$log | head -n 30; \
    echo "$$log: poppy exit $$status"; \
    test $$status -eq 0 && grep -q '^XCHECK PASS' $$log

.PHONY: xcheck

xcheck:
	mkdir -p $(XCHECK_DIR)
	test -f $(XCHECK_CELLS)
	failed=0; \
	log=$(XCHECK_DIR)/four_state.log; \
	$(XCHECK_POPPY) $(XCHECK_SOURCES) > $$log 2>&1; \
	$(XCHECK_RESULT) || failed=1; \
	for start in $(XCHECK_RANDOM_STARTS); do \
	    log=$(XCHECK_DIR)/random_$$start.log; \
	    $(XCHECK_POPPY) --two-state=random:$$start --two-state-module tree_aggregator $(XCHECK_SOURCES) > $$log 2>&1; \
	    $(XCHECK_RESULT) || failed=1; \
	done; \
	test $$failed -eq 0
