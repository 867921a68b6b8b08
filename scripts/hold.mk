# Hold buffers of a routed layout by cause, in each sign-off mode at FF and SS and in the layout constraints at FF

FLOW_HOME ?= /opt/orfs/flow
HOLD_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
HOLD_VARIANT ?= base
HOLD_LAYOUT ?= build/flow/results/asap7/tree_aggregator/$(HOLD_VARIANT)
HOLD_WORK ?= build/hold/$(HOLD_VARIANT)
HOLD_CPUS ?= 0-1
HOLD_TIMEOUT ?= 3600
HOLD_MARGIN ?= 10

HOLD_RUNS := hold-func-FF hold-shift-FF hold-layout-FF hold-func-SS hold-shift-SS

.PHONY: hold-buffers $(HOLD_RUNS)

# One session for each mode and corner
# The run's name gives them: hold-MODE-CORNER.
$(HOLD_RUNS): $(HOLD_LAYOUT)/6_final.def $(HOLD_LAYOUT)/6_final.spef
	mkdir -p $(HOLD_WORK)
	HOLD_PLATFORM=$(HOLD_PLATFORM) HOLD_DEF=$(HOLD_LAYOUT)/6_final.def HOLD_SPEF=$(HOLD_LAYOUT)/6_final.spef \
	    HOLD_MODE=$(word 2,$(subst -, ,$@)) HOLD_CORNER=$(word 3,$(subst -, ,$@)) HOLD_WORK=$(HOLD_WORK) \
	    HOLD_SDC=constraints/tree_aggregator_$(word 2,$(subst -, ,$@)).sdc \
	    timeout $(HOLD_TIMEOUT) taskset -c $(HOLD_CPUS) openroad -no_splash -threads 2 -exit scripts/hold_buffers.tcl \
	    > $(HOLD_WORK)/$@.log 2>&1; \
	    status=$$?; grep -E '^hold: ' $(HOLD_WORK)/$@.log; \
	    if [ $$status -ne 0 ]; then grep -E '^Error' $(HOLD_WORK)/$@.log; echo "$@ failed, see $(HOLD_WORK)/$@.log"; exit 1; fi

hold-buffers: $(HOLD_RUNS)
	python3 scripts/hold_buffers.py $(HOLD_WORK) --corner FF --slow SS --margin $(HOLD_MARGIN) > $(HOLD_WORK)/summary.txt
	cat $(HOLD_WORK)/summary.txt
