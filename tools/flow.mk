# Layout (laypnr in the ORFS make flow), included by the Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_NETLIST ?= build/syn/tree_aggregator.v
FLOW_SDC ?= constraints/tree_aggregator_layout.sdc
FLOW_VARIANT ?= base
FLOW_CORES ?= 8
FLOW_CPUS ?= 7-14
FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tree_aggregator/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/tree_aggregator/$(FLOW_VARIANT)
LAYPNR := $(shell command -v laypnr)

# Stock flow
# The netlist and SDC stand in the results folder as if the flow had made them, and -o keeps make from
# redoing synthesis. The platform's bars are given on the command line, where they override the
# platform's own list: DFFHQx4 has no scan twin.
FLOW_MAKE = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
    NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(LAYPNR) \
    SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(FLOW_RESULTS)/1_2_yosys.sdc \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_HOLD_REPAIR) $(FLOW_ARGS)

# Hold repair of the compact derivative at the clock tree and global route, limited to the ends that miss
ifeq ($(FLOW_VARIANT),compact)
FLOW_HOLD_REPAIR = HOLD_REPAIR_TCL=$(abspath tools/hold_repair.tcl) PRE_GLOBAL_ROUTE_TCL=$(abspath tools/hold_repair.tcl)
endif

# Stages in order, with the copies that close each step
FLOW_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan \
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place \
    4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final 6_report

.PHONY: flow-stale flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-finish flow-def flow-clean \
    flow-check flow-picture flow-report flow-congestion flow-run

# A new netlist or SDC starts the flow afresh.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) $(wildcard constraints/*.sdc)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	echo "source $(abspath $(FLOW_SDC))" > $@

# Hooks that the stock flow does not list as prerequisites of their stage: a newer hook removes its
# stage's results and all that follow.
FLOW_HOOKS = 2_1_floorplan:flow/config.mk,flow/outline.tcl,flow/scan_swap.tcl,flow/keep_clips.tcl,flow/floorplan.tcl,flow/tapcell.tcl,flow/pdn.tcl \
    3_1_place_gp_skip_io:flow/global_place_skip_io.tcl,flow/spare_cells.tcl,flow/rounding_clones.tcl,flow/scan_stitch.tcl 3_2_place_iop:flow/io_placement.tcl \
    3_3_place_gp:flow/place_checks.tcl 3_4_place_resized:flow/port_buffers.tcl 3_5_place_dp:flow/place_repair.tcl,flow/place_checks.tcl \
    4_1_cts:tools/hold_repair.tcl,flow/parasitics.tcl,flow/cts_macro_detach.tcl,flow/cts_macro_attach.tcl,flow/cts_repair.tcl,flow/timing_summary.tcl \
    5_1_grt:tools/hold_repair.tcl,flow/grt_report.tcl

flow-stale:
	@for entry in $(FLOW_HOOKS); do \
	    stage=$${entry%%:*}; \
	    for hook in $$(echo $${entry#*:} | tr , ' '); do \
	        if [ -f $(FLOW_RESULTS)/$$stage.odb ] && [ $$hook -nt $(FLOW_RESULTS)/$$stage.odb ]; then \
	            echo "$$hook changed: the flow restarts at $$stage"; \
	            $(MAKE) --no-print-directory -f tools/flow.mk flow-clean FLOW_FROM=$$stage; \
	        fi; \
	    done; \
	done

# Constraints that match nothing are only warnings of the timer (STA-0349 and its kin), so the log
# of the step that first reads the SDC is searched for them.
flow-synth: flow-stale $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) synth
	! grep -E 'STA-0(34[0-9]|35[0-9]|36[0-9]|471)' $(FLOW_LOGS)/1_synth.log

flow-floorplan: flow-synth
	$(FLOW_MAKE) floorplan
	$(MAKE) --no-print-directory -f tools/flow.mk flow-def

flow-place: flow-synth
	$(FLOW_MAKE) place
	$(MAKE) --no-print-directory -f tools/flow.mk flow-def

# Clock tree, global route, detailed route with fill, and the final database, DEF and GDS. Each step
# goes on from the saved database of the one before.
flow-cts: flow-place
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory -f tools/flow.mk $(FLOW_RESULTS)/4_cts.def
	cat $(FLOW_WORK)/reports/asap7/tree_aggregator/$(FLOW_VARIANT)/cts_summary.txt

flow-grt: flow-cts
	$(FLOW_MAKE) grt
	cat $(FLOW_WORK)/reports/asap7/tree_aggregator/$(FLOW_VARIANT)/grt_summary.txt

flow-route: flow-grt
	$(FLOW_MAKE) route

flow-finish: flow-route
	$(FLOW_MAKE) finish

# Floorplan and scan targets, and a picture of the placed layout
FLOW_CHECK_DEF ?= $(FLOW_RESULTS)/3_place.def
CHECK_LEVEL ?= $(if $(filter compact%,$(FLOW_VARIANT)),compact,base)

flow-check:
	CHECK_FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def CHECK_PLACED_DEF=$(FLOW_CHECK_DEF) CHECK_LEVEL=$(CHECK_LEVEL) \
	    openroad -exit scripts/check_floorplan.tcl

flow-picture:
	LAYOUT_DEF=$(FLOW_CHECK_DEF) LAYOUT_PNG=$(FLOW_WORK)/$(FLOW_VARIANT)_$(notdir $(FLOW_CHECK_DEF:.def=.png)) \
	    QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

# DEF of every stage
flow-def: $(patsubst %.odb,%.def,$(wildcard $(FLOW_RESULTS)/[23]_*.odb))

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ taskset -c $(FLOW_CPUS) $(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl \
	    > $(FLOW_LOGS)/$*_def.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/$*_def.log; exit 1; }

# Restart from a stage: make flow-clean FLOW_FROM=3_1
flow-clean:
	test -n "$(FLOW_FROM)"
	for stage in $(FLOW_STAGES); do \
	    case $$stage in $(FLOW_FROM)*) found=1;; esac; \
	    if [ -n "$$found" ]; then rm -f $(FLOW_RESULTS)/$$stage.* $(FLOW_LOGS)/$$stage.log; fi; \
	done

# Placed timing, area and cells, and a trial global route for the congestion estimate
flow-report:
	$(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=place_report run > /dev/null
	cat $(FLOW_WORK)/reports/asap7/tree_aggregator/$(FLOW_VARIANT)/place_summary.txt

flow-congestion:
	$(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/congestion.tcl) RUN_LOG_NAME_STEM=congestion run > /dev/null
	grep -E 'GRT-(9038|9011|0018)' $(FLOW_LOGS)/congestion.log | tail -n 3
	sed -n '/Final congestion report/,/^Total/p' $(FLOW_LOGS)/congestion.log

# A script of one's own in the flow's settings: make -f tools/flow.mk flow-run FLOW_SCRIPT=x.tcl
flow-run:
	$(FLOW_MAKE) RUN_SCRIPT=$(abspath $(FLOW_SCRIPT)) RUN_LOG_NAME_STEM=run run

# ECO stage on a routed database
# The start is the final database of FLOW_FROM, copied into this variant's results as 6_0_start. The
# ECO script ends with 6_1_fill.odb, from which the stock final report writes 6_final.* and the GDS.
# The run target pipes its log through tee, so the script's own last line tells success.
ECO_FROM ?= base
ECO_SCRIPT ?= flow/eco_a.tcl
ECO_SYNTH_NETLIST ?= build/syn/tree_aggregator.v
ECO_START = $(FLOW_WORK)/results/asap7/tree_aggregator/$(ECO_FROM)

.PHONY: flow-eco

flow-eco:
	test -f $(ECO_START)/6_final.odb
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_WORK)/reports/asap7/tree_aggregator/$(FLOW_VARIANT)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(ECO_START)/6_final.odb $(FLOW_RESULTS)/6_0_start.odb
	cp $(ECO_START)/6_final.sdc $(FLOW_RESULTS)/6_0_start.sdc
	cp $(ECO_START)/scan_chains.tsv $(FLOW_RESULTS)/scan_chains.tsv
	$(FLOW_MAKE) RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_SYNTH_NETLIST=$(abspath $(ECO_SYNTH_NETLIST)) ECO_SCRIPTS_DIR=$(abspath scripts/eco) run > /dev/null
	grep -E '^eco(_[abc])?: ' $(FLOW_LOGS)/6_0_eco.log
	grep -q '^eco: done' $(FLOW_LOGS)/6_0_eco.log
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_MAKE) do-6_report do-gds
	test -s $(FLOW_RESULTS)/6_final.gds && test -s $(FLOW_RESULTS)/6_final.def && test -s $(FLOW_RESULTS)/6_final.v
