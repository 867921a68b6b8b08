# Scan shift simulation in poppy through every chain of a placed or routed netlist, included by the Makefile

FLOW_HOME ?= /opt/orfs/flow
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(dir $(SCAN_NETLIST))scan_chains.tsv
SCAN_SEED ?= 1
SCAN_THREADS ?= 2
SCAN_CPUS ?= 0-1

# Sources
# The kit has behavioural models for its RVT cells only. The LVT and SLVT cells have the same
# functions, so a copy of the netlist names the RVT cells instead. A placed netlist still holds the tap
# cells, which the kit's empty modules stand for.
SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(SCAN_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(SCAN_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $(SCAN_CELL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v $(SCAN_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    $(SCAN_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SCAN_CELL_DIR)/empty.v
SCAN_MODELS = $(sort $(wildcard tb/sram/*.v))
SCAN_BENCH = tests/scan/scan_shift_tb.sv

# Run
# The bench starts every flop unknown and runs with paths and timing checks off. Only a clean exit
# with the pass line passes, so a missing file, a flop of the record that the netlist lacks or a
# crash fails the target.
.PHONY: scan-shift

scan-shift:
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_CELLS) $(SCAN_BENCH); do \
	    test -f $$file || { echo "scan-shift: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(SCAN_DIR)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(SCAN_NETLIST) > $(SCAN_DIR)/netlist.v
	tclsh tests/scan/scan_chain_list.tcl $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/netlist.v
	@log=$(SCAN_DIR)/scan_shift.log; \
	start=$$(date +%s); \
	taskset -c $(SCAN_CPUS) poppy sim --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	    -nospecify --seed $(SCAN_SEED) +seed=$(SCAN_SEED) --top scan_shift_tb -I $(SCAN_DIR) \
	    $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_DIR)/netlist.v $(SCAN_BENCH) > $$log 2>&1; \
	status=$$?; \
	grep -E '^scan:|SCAN SHIFT|rror' $$log | head -n 40; \
	echo "$$log: poppy exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $$log
