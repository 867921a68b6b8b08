# tree_aggregator: RTL to placed layout, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/tree_aggregator.toml
COMPACT_CONFIG := signoff/tree_aggregator_compact.toml
VARIANT ?= base

# Tool commands (synthesis, layout, simulation, equivalence)
include tools/tools.mk
include tools/flow.mk
include tools/views.mk
include tools/scan.mk
include scripts/clock.mk
include tests/formal/formal.mk
include tools/xcheck.mk
include tools/resets.mk
include tools/unit.mk
include tools/power.mk
include tools/compact_equivalence.mk
include tests/unit/aggregation.mk
include tests/unit/tree_builder.mk
include eco/eco.mk
include scripts/picture.mk

.PHONY: help cases model-test function early check-floorplan placed placed-equivalence placed-scan ci routed signoff

help:
	@echo "make ci           landing checks: model, bench, mutants, synthesis, placement, equivalence, early sign-off"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make synth        synthesis to build/syn"
	@echo "make flow-place   floorplan and placement to build/flow"
	@echo "make eco-a        ECO A: patched copy, its synthesis, and the stage on the base's routed database"
	@echo "make eco-b        ECO B on ECO A's routed database"
	@echo "make eco-c        ECO C, wiring only, on ECO B's routed database"
	@echo "make views        hand-off views of a revision to build/views/REVISION (REVISION=base|eco_a|eco_b|eco_c|compact)"
	@echo "make picture      picture of a revision's units (PICTURE_REVISION=base|eco_a|eco_b|eco_c|compact, PICTURE_STAGE=3_place for placed)"
	@echo "make picture-compare  base and compact at one scale, with unit density tables"
	@echo "make compact      the compact derivative: ECO C's function synthesized and laid out in the compact outline"
	@echo "make signoff      every revision and the compact derivative from a clean checkout, the whole sign-off, the own checks and the views of each"
	@echo "make mask-layers  the metal and via layers that ECO C changes against ECO B"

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

# The ECO revisions' patched sources against the locked limits and their bench
eco-function: eco-a-source eco-b-source eco-c-source
	signoff run $(SIGNOFF_CONFIG) -D variant=eco_a --only lock,design,bench --out build/signoff/eco_a-function
	signoff run $(SIGNOFF_CONFIG) -D variant=eco_b --only lock,design,bench --out build/signoff/eco_b-function
	signoff run $(SIGNOFF_CONFIG) -D variant=eco_c --only lock,design,bench --out build/signoff/eco_c-function

# The compact derivative's locked limits, design and bench, its placement, floorplan check and early sign-off
compact-function: compact-source
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out build/signoff/compact-function

compact-check-floorplan: compact-placed
	$(COMPACT_FLOW) flow-check

# Every access of the compact derivative's macros opens its clock gate, in all of the bench's runs
compact-gate-cover: compact-source
	$(MAKE) --no-print-directory gate-cover GATE_DESIGN=$(COMPACT_SOURCE)/design.json

compact-early: compact-placed
	signoff run $(COMPACT_CONFIG) --early $(FLOW_WORK)/results/asap7/tree_aggregator/compact/3_place.def \
	    --out build/signoff/compact-early

# Landing checks
CI_STEPS = model-test function unit-aggregation unit-tree-builder eco-function placed check-floorplan \
    placed-equivalence placed-scan early slvt-share xcheck resets compact-function compact-placed compact-check-floorplan \
    compact-early

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Routed base
ROUTED_DEF = $(FLOW_RESULTS)/6_final.def

routed: synth
	$(MAKE) --no-print-directory flow-finish

# Supply feed points of the IR check: the chip's M8 crossings over the base's M7 straps
feed-points: routed
	python3 scripts/feed_points.py $(ROUTED_DEF) signoff/feed_points.toml

# ECO revisions, each a script on a routed database: A on the base, B on A, C on B
ECO_STAGE = $(MAKE) --no-print-directory -f tools/flow.mk flow-eco

eco-a: routed eco-a-synth
	$(ECO_STAGE) FLOW_VARIANT=eco_a ECO_FROM=base ECO_SCRIPT=flow/eco_a.tcl

eco-b: eco-a eco-b-synth
	$(ECO_STAGE) FLOW_VARIANT=eco_b ECO_FROM=eco_a ECO_SCRIPT=flow/eco_b.tcl

eco-c: eco-b eco-c-synth
	$(ECO_STAGE) FLOW_VARIANT=eco_c ECO_FROM=eco_b ECO_SCRIPT=flow/eco_c.tcl

# Compact derivative
# ECO C's function, with ECO A, B and C folded in through their patches, laid out from its own synthesis by the
# same flow in the compact outline (FLOW_VARIANT = compact selects its outline, floorplan and spare set).
COMPACT_SYN_DIR := build/compact/syn
COMPACT_NETLIST := $(COMPACT_SYN_DIR)/$(SYN_TOP).v
COMPACT_FLOW = $(MAKE) --no-print-directory -f tools/flow.mk FLOW_VARIANT=compact FLOW_NETLIST=$(COMPACT_NETLIST)

.PHONY: compact-synth compact-placed compact feed-points-compact compact-function compact-gate-cover compact-check-floorplan \
    compact-early

compact-synth: $(COMPACT_NETLIST)

$(COMPACT_NETLIST): $(COMPACT_SOURCE)/.patched $(wildcard constraints/*.sdc) tools/synth.tcl
	$(call run_synthesis,$(call eco_files,$(COMPACT_SOURCE)),$(COMPACT_SYN_DIR))

compact-placed: compact-synth
	$(COMPACT_FLOW) flow-place

compact: compact-synth
	$(COMPACT_FLOW) flow-finish

# Supply feed points of the compact outline, as for the base
COMPACT_RESULTS = $(FLOW_WORK)/results/asap7/tree_aggregator/compact

feed-points-compact: compact
	python3 scripts/feed_points.py $(COMPACT_RESULTS)/6_final.def signoff/feed_points_compact.toml

# Whole sign-off of every revision and of the compact derivative from a clean build, then the project's own checks
# on each final layout. The sign-off sessions run one at a time on SIGNOFF_CPUS. The own checks of all of them run beside them
# on CHECK_CPUS, sharing CHECK_JOBS job slots, and every tool keeps its own fixed thread count, so the results
# equal those of a serial run. Every revision is judged even when one fails, and the target fails at the end if
# any did.
REVISIONS = base eco_a eco_b eco_c compact
SIGNOFF_CPUS ?= 7-14
CHECK_CPUS ?= 0-6
CHECK_JOBS ?= 7
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/signoff/logs

# The compact derivative is built beside the base and its ECO chain, each on its own CPUs with the flow's fixed
# thread count.
COMPACT_BUILD_CPUS ?= 0-6

# The patched copies are made first, because both builds read them.
signoff-builds: eco-c-source compact-source
	@mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); \
	$(MAKE) --no-print-directory compact FLOW_CPUS=$(COMPACT_BUILD_CPUS) SYN_CPUS=$(COMPACT_BUILD_CPUS) \
	    > $(SIGNOFF_LOGS)/compact-build.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory routed eco-a eco-b eco-c SYN_CPUS=$(SIGNOFF_CPUS); chain=$$?; \
	wait $$compact; built=$$?; \
	echo "signoff: builds took $$(( $$(date +%s) - start )) s"; \
	if [ $$built -ne 0 ]; then tail -n 30 $(SIGNOFF_LOGS)/compact-build.log; echo "signoff: the compact build failed"; exit 1; fi; \
	exit $$chain

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory signoff-builds
	@start=$$(date +%s); \
	taskset -c $(CHECK_CPUS) $(MAKE) --no-print-directory -j $(CHECK_JOBS) $(addprefix own-checks-,$(REVISIONS)) \
	    CHECK_CPUS=$(CHECK_CPUS) & checks=$$!; \
	for revision in $(REVISIONS); do \
	    begun=$$(date +%s); \
	    if [ $$revision = compact ]; then \
	        run="$(COMPACT_CONFIG)"; out=build/signoff/tree_aggregator_compact; \
	    else \
	        run="$(SIGNOFF_CONFIG) -D variant=$$revision"; out=build/signoff/tree_aggregator-$$revision; \
	    fi; \
	    taskset -c $(SIGNOFF_CPUS) signoff run $$run -j 8 $(SIGNOFF_ARGS) --out $$out \
	        || touch $(SIGNOFF_LOGS)/$$revision-signoff.failed; \
	    echo "signoff: sign-off of $$revision took $$(( $$(date +%s) - begun )) s"; \
	    taskset -c $(CHECK_CPUS) $(MAKE) --no-print-directory views-checks-$$revision CHECK_CPUS=$(CHECK_CPUS) & \
	    views="$$views $$!"; \
	done; \
	wait $$checks $$views; \
	failed=""; \
	for revision in $(REVISIONS); do \
	    if [ -e $(SIGNOFF_LOGS)/$$revision-signoff.failed ]; then failed="$$failed $$revision:signoff"; fi; \
	    if [ ! -e $(SIGNOFF_LOGS)/$$revision-own-checks.passed ]; then \
	        failed="$$failed $$revision:own-checks"; tail -n 30 $(SIGNOFF_LOGS)/$$revision-own-checks.log; \
	    fi; \
	    if [ ! -e $(SIGNOFF_LOGS)/$$revision-views.passed ]; then \
	        failed="$$failed $$revision:views"; tail -n 30 $(SIGNOFF_LOGS)/$$revision-views.log; \
	    fi; \
	done; \
	echo "signoff: sign-off sessions and own checks took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every revision passed the sign-off command and the project's own checks"

# Own checks of one revision into its log, marked passed only when all of them passed
$(addprefix own-checks-,$(REVISIONS)): own-checks-%:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/$*-own-checks.passed; begun=$$(date +%s); \
	if $(MAKE) --no-print-directory revision-checks REVISION=$* CHECK_CPUS=$(CHECK_CPUS) > $(SIGNOFF_LOGS)/$*-own-checks.log 2>&1; then \
	    touch $(SIGNOFF_LOGS)/$*-own-checks.passed; result=passed; \
	else \
	    result=FAILED; \
	fi; \
	echo "signoff: own checks of $* $$result after $$(( $$(date +%s) - begun )) s"

# Hand-off views of one revision, compared with its sign-off run, so they start once that session has ended
$(addprefix views-checks-,$(REVISIONS)): views-checks-%:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/$*-views.passed; begun=$$(date +%s); \
	if $(MAKE) --no-print-directory views REVISION=$* VIEWS_CPUS=$(CHECK_CPUS) > $(SIGNOFF_LOGS)/$*-views.log 2>&1; then \
	    touch $(SIGNOFF_LOGS)/$*-views.passed; result=passed; \
	else \
	    result=FAILED; \
	fi; \
	echo "signoff: views of $* $$result after $$(( $$(date +%s) - begun )) s"

# The ECO revisions keep the power grid of their start: the same VDD and VSS special wires and vias
GRID_START_eco_a = $(FLOW_WORK)/results/asap7/tree_aggregator/base/6_final.def
GRID_START_eco_b = $(FLOW_WORK)/results/asap7/tree_aggregator/eco_a/6_final.def
GRID_START_eco_c = $(FLOW_WORK)/results/asap7/tree_aggregator/eco_b/6_final.def

grid-frozen:
	python3 scripts/grid_frozen.py $(GRID_START_$(REVISION)) $(REVISION_RESULTS)/6_final.def

# Layers that ECO C's change of wiring touches against ECO B's layout: the masks of the new stepping. It fails where
# a component was added, removed, moved or changed.
MASK_START ?= $(FLOW_WORK)/results/asap7/tree_aggregator/eco_b/6_final.def
MASK_FINAL ?= $(FLOW_WORK)/results/asap7/tree_aggregator/eco_c/6_final.def

mask-layers:
	python3 scripts/mask_layers.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(MASK_START) $(MASK_FINAL)

# Own checks of one revision: scan shift through every chain of the final netlist, the four-state reset
# check on its RTL, SLVT share, floorplan and scan targets, the frozen power grid of an ECO, clock-path slew and
# skew in every mode and corner, the compact derivative's rounding clones and macro clock gates, and the revision's
# proofs and unit benches. The compact derivative's function is ECO C's, whose unit benches run with ECO C, and its
# own bench runs check that every macro access opens its clock gate. The hand-off views follow each
# revision's sign-off session (views-checks-REVISION), because they are timed against its database and SPEF.
REVISION ?= base
REVISION_RESULTS = $(FLOW_WORK)/results/asap7/tree_aggregator/$(REVISION)
REVISION_DESIGN_base = design.json
REVISION_DESIGN_compact = build/eco/compact/src/design.json
REVISION_DESIGN = $(or $(REVISION_DESIGN_$(REVISION)),build/eco/$(subst eco_,,$(REVISION))/src/design.json)
REVISION_TESTS_base = formal unit-aggregation unit-tree-builder
REVISION_TESTS_eco_a = eco-a-formal eco-a-unit
REVISION_TESTS_eco_b = eco-b-unit
REVISION_TESTS_eco_c = eco-c-unit
REVISION_TESTS_compact = compact-gate-cover compact-equivalence compact-netlist-equivalence

.PHONY: feed-points signoff-builds eco-a eco-b eco-c eco-function revision-checks grid-frozen mask-layers $(addprefix own-checks-,$(REVISIONS)) \
    $(addprefix views-checks-,$(REVISIONS))

revision-checks:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(REVISION_RESULTS)/6_final.v SCAN_DIR=build/scan/$(REVISION) \
	    SCAN_CPUS=$(CHECK_CPUS)
	$(MAKE) --no-print-directory xcheck XCHECK_DESIGN=$(REVISION_DESIGN) XCHECK_DIR=build/xcheck/$(REVISION)
	$(MAKE) --no-print-directory resets RESETS_DESIGN=$(REVISION_DESIGN) RESETS_DIR=build/resets/$(REVISION) \
	    RESETS_CPUS=$(CHECK_CPUS)
	tclsh scripts/slvt_share.tcl $(REVISION_RESULTS)/6_final.def
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_DEF=$(REVISION_RESULTS)/6_final.def \
	    $(if $(filter compact,$(REVISION)),FLOW_VARIANT=compact)
	$(if $(GRID_START_$(REVISION)),$(MAKE) --no-print-directory grid-frozen REVISION=$(REVISION))
	$(if $(filter eco_c,$(REVISION)),$(MAKE) --no-print-directory mask-layers)
	$(MAKE) --no-print-directory clock-slew clock-skew $(if $(filter compact,$(REVISION)),rounding-paths macro-gates) \
	    CLOCK_VARIANT=$(REVISION) CLOCK_CPUS=$(CHECK_CPUS)
	$(if $(REVISION_TESTS_$(REVISION)),$(MAKE) --no-print-directory $(REVISION_TESTS_$(REVISION)) ECO_CPUS=$(CHECK_CPUS) \
	    POWER_CPUS=$(CHECK_CPUS) SYN_CPUS=$(CHECK_CPUS))
