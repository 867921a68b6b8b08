# Reset crossing bench in poppy, from a random start state in every trial, included by the Makefile

RESETS_DESIGN ?= design.json
RESETS_DIR ?= build/resets
RESETS_CPUS ?= 0-3
RESETS_JOBS ?= 4
RESETS_TIMEOUT ?= 600
RESETS_RUNS ?= tests/resets/runs.txt
RESETS_BENCH ?= tests/resets/reset_crossing_tb.sv

# Sources of the revision
# The RTL, the memory models and the cases come from the revision's design description, so a patched copy runs
# with its own files. The clock gate cell takes the kit's behavioural model.
RESETS_ROOT = $(patsubst %/,%,$(dir $(RESETS_DESIGN)))
RESETS_RTL = $(if $(wildcard $(RESETS_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RESETS_DESIGN)))
RESETS_CASES = $(if $(wildcard $(RESETS_DESIGN)),$(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' $(RESETS_DESIGN)))
RESETS_MODELS = $(sort $(wildcard $(RESETS_ROOT)/tb/sram/*.v))
RESETS_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESETS_SOURCES = $(RESETS_RTL) $(RESETS_CELLS) $(RESETS_MODELS) $(RESETS_BENCH)

# ECO C and later keep the rounding beside the pending table, and the bench checks it only when named here.
# A revision that has the register but is not detected still fails, because its CONTROL reads 2 after reset.
RESETS_CROSSING = $(filter %/table_crossing.sv,$(RESETS_RTL))
RESETS_ROUNDING ?= $(if $(shell grep -ls pending_rounding $(RESETS_CROSSING)),dut.u_table_crossing.pending_rounding)

# ECO B and later hold the saturation flags. Case apb_completing forces the upward clip net named here to set one,
# and checks SATURATION only where it is named.
RESETS_SATURATION ?= $(if $(filter %/saturation_status.sv,$(RESETS_RTL)),dut.upward_clip)

# Simulator
# Every trial draws the whole block's flops and memories again from its own seed with $poppy_redraw, which
# needs the block's specify blocks dropped. The fast form of the redraw gave the same logs as the plain one,
# trial for trial, in 300 trials each of together and core_first, 400 of apb_first and 24 of tree_cycles.
RESETS_POPPY = poppy sim --timescale 1ns/1ps --threads 1 --top reset_crossing_tb \
    --two-state=random:1 --two-state-module tree_aggregator --two-state-untimed --redraw-fast \
    '+define+RANDOM_START(seed)=$$poppy_redraw(seed);' \
    $(if $(RESETS_ROUNDING),+define+ROUNDING_PATH=$(RESETS_ROUNDING)) \
    $(if $(RESETS_SATURATION),+define+SATURATION_CLIP=$(RESETS_SATURATION))

# Each line of the runs file is one simulation, up to RESETS_JOBS at once. A run counts only with exit 0, its
# summary line and RESETS PASS as its last line, so a missing simulator, file or summary fails the target.
.PHONY: resets

resets:
	@test -f $(RESETS_DESIGN) || { echo "resets: $(RESETS_DESIGN) is missing"; exit 1; }
	@test -n "$(RESETS_RTL)" || { echo "resets: $(RESETS_DESIGN) names no RTL"; exit 1; }
	@test -n "$(RESETS_MODELS)" || { echo "resets: no memory models in $(RESETS_ROOT)/tb/sram"; exit 1; }
	@for file in $(RESETS_SOURCES) $(RESETS_CASES)/short/case.txt; do \
	    test -f $$file || { echo "resets: $$file is missing"; exit 1; }; \
	done
	@test -s $(RESETS_RUNS) || { echo "resets: no runs in $(RESETS_RUNS)"; exit 1; }
	@mkdir -p $(RESETS_DIR)
	@rm -f $(RESETS_DIR)/run_*.log $(RESETS_DIR)/run_*.status $(RESETS_DIR)/summaries.txt
	@echo "resets: $(RESETS_DESIGN), rounding $(or $(RESETS_ROUNDING),not in this revision)," \
	    "saturation $(or $(RESETS_SATURATION),not in this revision), logs in $(RESETS_DIR)"
	@number=0; \
	while read -r name arguments; do \
	    case "$$name" in ""|\#*) continue ;; esac; \
	    number=$$((number + 1)); \
	    while [ $$(jobs -rp | wc -l) -ge $(RESETS_JOBS) ]; do wait -n; done; \
	    ( timeout $(RESETS_TIMEOUT) taskset -c $(RESETS_CPUS) $(RESETS_POPPY) $(RESETS_SOURCES) \
	        +case=$$name $$arguments +cases=$(RESETS_CASES) < /dev/null > $(RESETS_DIR)/run_$$number.log 2>&1; \
	      echo $$? > $(RESETS_DIR)/run_$$number.status ) & \
	done < $(RESETS_RUNS); \
	wait; \
	failed=0; \
	: > $(RESETS_DIR)/summaries.txt; \
	for status_file in $(RESETS_DIR)/run_*.status; do \
	    log=$${status_file%.status}.log; \
	    status=$$(cat $$status_file); \
	    summary=$$(grep -E '^case [a-z_]+: [0-9]+ trials, [0-9]+ failed' $$log); \
	    last=$$(grep -E '^RESETS (PASS|FAIL)' $$log | tail -n 1); \
	    grep -E '^FAIL ' $$log | head -n 5; \
	    if [ -z "$$summary" ]; then \
	        echo "resets: $$log has no summary (exit $$status)"; grep -iE 'error|fatal' $$log | head -n 5; failed=1; \
	    else \
	        echo "$$summary" >> $(RESETS_DIR)/summaries.txt; \
	        if [ "$$status" != 0 ] || [ "$$last" != "RESETS PASS" ]; then failed=1; fi; \
	    fi; \
	done; \
	awk '{ name = $$2; sub(":", "", name); trials[name] += $$3; failures[name] += $$5; } \
	    END { for (name in trials) printf "case %-17s %5d trials, %4d failed\n", name, trials[name], failures[name]; }' \
	    $(RESETS_DIR)/summaries.txt | sort; \
	for name in $$(awk '$$1 !~ /^#/ { print $$1 }' $(RESETS_RUNS) | sort -u); do \
	    grep -q "^case $$name:" $(RESETS_DIR)/summaries.txt || { echo "resets: case $$name has no summary"; failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESETS PASS"; else echo "RESETS FAIL"; exit 1; fi
