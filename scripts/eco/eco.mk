# ECO dry counts and the rounding check on a routed layout

FLOW_HOME ?= /opt/orfs/flow
ECO_VARIANT ?= base
ECO_LAYOUT ?= build/flow/results/asap7/tree_aggregator/$(ECO_VARIANT)
ECO_SYNTH_NETLIST ?= build/syn/tree_aggregator.v
ECO_WORK ?= build/eco_dry/$(ECO_VARIANT)
ECO_CPUS ?= 0-1

ECO_COUNTS := eco-a-count eco-b-count

.PHONY: eco-dry-count eco-product-rounding $(ECO_COUNTS)

# The name of the run gives its script: eco-a-count runs scripts/eco/eco_a_count.tcl.
$(ECO_COUNTS): $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.spef $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_WORK)
	FLOW_HOME=$(FLOW_HOME) ECO_DEF=$(ECO_LAYOUT)/6_final.def ECO_SPEF=$(ECO_LAYOUT)/6_final.spef \
	    ECO_SDC=constraints/tree_aggregator_func.sdc ECO_CORNER=SS ECO_WORK=$(ECO_WORK) \
	    ECO_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) ECO_SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.tsv \
	    taskset -c $(ECO_CPUS) openroad -no_splash -threads 2 -exit scripts/eco/$(subst -,_,$@).tcl \
	    > $(ECO_WORK)/$@.log 2>&1; \
	    status=$$?; grep -E ': count: ' $(ECO_WORK)/$@.log; \
	    if [ $$status -ne 0 ]; then grep -E '^Error' $(ECO_WORK)/$@.log; echo "$@ failed, see $(ECO_WORK)/$@.log"; exit 1; fi

eco-dry-count: $(ECO_COUNTS) eco-product-rounding

# Every weighted product over all its inputs, tied low and high, in the synthesized and routed netlists
eco-product-rounding: $(ECO_LAYOUT)/6_final.v $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_WORK)
	FLOW_HOME=$(FLOW_HOME) taskset -c $(ECO_CPUS) python3 scripts/eco/product_rounding.py \
	    $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT)/6_final.v > $(ECO_WORK)/$@.log 2>&1; \
	    status=$$?; tail -n 1 $(ECO_WORK)/$@.log; \
	    if [ $$status -ne 0 ]; then echo "$@ failed, see $(ECO_WORK)/$@.log"; exit 1; fi
