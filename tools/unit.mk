# Unit testbenches in poppy, included by the Makefile

UNIT_CPUS ?= 0-1
UNIT_THREADS ?= 2
UNIT_POPPY = taskset -c $(UNIT_CPUS) poppy sim --timescale 1ns/1ps --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS)

# One run of a bench
# Arguments: folder, run name, then poppy's own. A run passes only on exit code 0 with BENCH PASS as the last
# bench line of its log, so a missing tool, source or pass line fails it.
UNIT_RUN_FUNCTION = unit_run() { \
        local folder=$$1 name=$$2; shift 2; \
        $(UNIT_POPPY) --cache $$folder/cache "$$@" > $$folder/$$name.log 2>&1; \
        local status=$$?; \
        if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$folder/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
            echo "pass  $$name  $$(grep -B 1 '^BENCH PASS' $$folder/$$name.log | head -n 1)"; \
        else \
            echo "FAIL  $$name  (exit $$status, see $$folder/$$name.log)"; failed=1; \
        fi; \
    }

.PHONY: unit-aggregation unit-tree-builder unit-saturation-status eco-b-unit

# Every line of the runs file goes twice: in four states from an unknown start, and in two states from a
# random start of the core, drawn from the line's number.
unit-aggregation:
	@mkdir -p $(UNIT_AGGREGATION_DIR)
	@test -s $(UNIT_AGGREGATION_RUNS) || { echo "FAIL  no runs in $(UNIT_AGGREGATION_RUNS)"; exit 1; }
	@$(UNIT_RUN_FUNCTION); \
	failed=0; number=0; \
	while read -r arguments; do \
	    number=$$((number + 1)); \
	    name=$$(echo $$arguments | tr -d '+' | tr ' =/' '_-_'); \
	    common="-f $(UNIT_AGGREGATION_SOURCES) --top $(UNIT_AGGREGATION_TOP) --seed $$number"; \
	    unit_run $(UNIT_AGGREGATION_DIR) $$name.four_state $$common $$arguments; \
	    unit_run $(UNIT_AGGREGATION_DIR) $$name.random_start $$common \
	        --two-state=random:$$number --two-state-module $(UNIT_AGGREGATION_UNIT) $$arguments; \
	done < $(UNIT_AGGREGATION_RUNS); \
	echo "unit-aggregation: $$number runs, each from an unknown and a random start"; \
	exit $$failed

# Each seed goes in four states from an unknown start and in two states from a random start of the builder.
unit-tree-builder:
	@mkdir -p $(UNIT_TREE_BUILDER_DIR)
	@test -n "$(strip $(UNIT_TREE_BUILDER_SEEDS))" || { echo "FAIL  no seeds"; exit 1; }
	@$(UNIT_RUN_FUNCTION); \
	failed=0; \
	for seed in $(UNIT_TREE_BUILDER_SEEDS); do \
	    common="-f $(UNIT_TREE_BUILDER_SOURCES) --top $(UNIT_TREE_BUILDER_TOP) --seed $$seed"; \
	    unit_run $(UNIT_TREE_BUILDER_DIR) seed_$$seed.four_state $$common; \
	    unit_run $(UNIT_TREE_BUILDER_DIR) seed_$$seed.random_start $$common \
	        --two-state=random:$$seed --two-state-module $(UNIT_TREE_BUILDER_UNIT); \
	done; \
	exit $$failed

# Saturation status bench of the ECO B revision, whose test patch brings the bench, its file list and its runs,
# so it runs inside the ECO B copy. A run line starts with its start state: unknown for four states, or random:N
# for a random two-state start of the whole block.
UNIT_SATURATION_DIR ?= build/unit/saturation_status
UNIT_SATURATION_SOURCES ?= tests/unit/saturation_status.f
UNIT_SATURATION_TOP ?= saturation_status_tb
UNIT_SATURATION_UNIT ?= tree_aggregator
UNIT_SATURATION_RUNS ?= tests/unit/saturation_status_runs.txt

unit-saturation-status:
	@mkdir -p $(UNIT_SATURATION_DIR)
	@test -s $(UNIT_SATURATION_RUNS) || { echo "FAIL  no runs in $(UNIT_SATURATION_RUNS) (the ECO B copy holds them)"; exit 1; }
	@$(UNIT_RUN_FUNCTION); \
	failed=0; number=0; \
	while read -r start arguments; do \
	    number=$$((number + 1)); \
	    name=$$(echo $$start $$arguments | tr -d '+' | tr ' =/:' '_-__'); \
	    common="-f $(UNIT_SATURATION_SOURCES) --top $(UNIT_SATURATION_TOP) --seed $$number"; \
	    case $$start in \
	        unknown) unit_run $(UNIT_SATURATION_DIR) $$name $$common $$arguments ;; \
	        random:*) unit_run $(UNIT_SATURATION_DIR) $$name $$common \
	            --two-state=$$start --two-state-module $(UNIT_SATURATION_UNIT) $$arguments ;; \
	        *) echo "FAIL  run $$number starts with '$$start', not unknown or random:N"; failed=1 ;; \
	    esac; \
	done < $(UNIT_SATURATION_RUNS); \
	echo "unit-saturation-status: $$number runs"; \
	exit $$failed

# Both unit benches of the ECO B copy, run inside it so that they read its sources and runs
eco-b-unit: eco-b-source
	$(MAKE) --no-print-directory -k -C $(ECO_B_SOURCE) -I $(CURDIR) -f $(CURDIR)/Makefile unit-aggregation \
	    unit-saturation-status UNIT_AGGREGATION_DIR=$(abspath build/unit/eco_b_aggregation) \
	    UNIT_SATURATION_DIR=$(abspath $(UNIT_SATURATION_DIR)) UNIT_CPUS=$(UNIT_CPUS)
