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

.PHONY: unit-aggregation unit-tree-builder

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
