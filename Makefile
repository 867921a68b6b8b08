# tree_aggregator: RTL to placed layout, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/tree_aggregator.toml
VARIANT ?= base

# Tool commands (synthesis, layout, simulation, equivalence)
include tools/tools.mk
include tools/flow.mk
include tools/scan.mk
include scripts/clock.mk
include tests/formal/formal.mk
include tools/xcheck.mk
include tools/unit_poppy.mk
include tests/unit/aggregation.mk
include tests/unit/tree_builder.mk

.PHONY: help cases model-test function early check-floorplan placed placed-equivalence placed-scan ci routed signoff

help:
	@echo "make ci           landing checks: model, bench, mutants, synthesis, placement, equivalence, early sign-off"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make synth        synthesis to build/syn"
	@echo "make flow-place   floorplan and placement to build/flow"
	@echo "make signoff      every level from a clean checkout, and the whole sign-off"

# Reference model and test cases
cases:
	python3 model/make_cases.py

model-test:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# Bench, coverage, mutants and the locked limits
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Placement and its checks
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

placed: synth
	$(MAKE) --no-print-directory flow-place

PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

$(PLACED_NETLIST): $(PLACED_DEF)
	NETLIST_DEF=$< NETLIST_OUT=$@ openroad -exit flow/write_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

# The last netlist of the flow against the RTL
placed-equivalence: placed
	$(MAKE) --no-print-directory $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACED_NETLIST)

# Every scan chain of the placed netlist shifts its pattern through
placed-scan: placed
	$(MAKE) --no-print-directory $(PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PLACED_NETLIST)

early: placed
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

check-floorplan: placed
	$(MAKE) --no-print-directory flow-check

# Landing checks
CI_STEPS = model-test function placed check-floorplan placed-equivalence placed-scan early slvt-share xcheck

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Whole sign-off of the base design from a clean build, then the project's own checks on the final layout
ROUTED_DEF = $(FLOW_RESULTS)/6_final.def

routed: synth
	$(MAKE) --no-print-directory flow-finish

signoff: routed
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/tree_aggregator-$(VARIANT)
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory xcheck
	tclsh scripts/slvt_share.tcl $(ROUTED_DEF)
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_DEF=$(ROUTED_DEF)
	$(MAKE) --no-print-directory -j 4 clock-slew clock-skew
	$(MAKE) --no-print-directory formal
