# Hand-off views of one revision, from its routed database (laypnr, openroad and sta)
#   make views REVISION=base|eco_a|eco_b|eco_c|compact

FLOW_HOME ?= /opt/orfs/flow
REVISION ?= base
VIEWS_LAYOUT ?= build/flow/results/asap7/tree_aggregator/$(REVISION)
VIEWS_DIR ?= build/views/$(REVISION)
VIEWS_SIGNOFF ?= build/signoff/$(if $(filter compact,$(REVISION)),tree_aggregator_compact,tree_aggregator-$(REVISION))
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
VIEWS_CORNERS = SS TT FF
VIEWS_CHECK_CORNER_setup = SS
VIEWS_CHECK_CORNER_hold = FF
VIEWS_CONSTRAINTS ?= constraints
VIEWS_CPUS ?= 6
VIEWS_TIMEOUT ?= 1800
VIEWS_LAYPNR := $(shell command -v laypnr)
VIEWS_OPENROAD ?= openroad

VIEWS_GDS = $(VIEWS_DIR)/tree_aggregator.gds
VIEWS_LEF = $(VIEWS_DIR)/tree_aggregator.lef
VIEWS_NETLIST = $(VIEWS_DIR)/tree_aggregator.v
VIEWS_PINS = $(VIEWS_DIR)/reports/pins.tsv
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/tree_aggregator_$(corner).lib)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/tree_aggregator_$(corner).spef)
VIEWS_MODES = func shift
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/tree_aggregator_$(mode).sdc)
VIEWS_SOURCE_SDC = $(foreach mode,$(VIEWS_MODES) common,$(VIEWS_DIR)/sdc/source/tree_aggregator_$(mode).sdc)
VIEWS_FLAT = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/reports/flat_$(corner).txt)
VIEWS_PORTS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/reports/ports_$(corner).txt)
VIEWS_SDC_CHECKS = $(foreach mode,$(VIEWS_MODES),$(foreach check,setup hold,$(VIEWS_DIR)/reports/sdc_$(mode)_$(check).txt))
VIEWS_CORRECTIONS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/reports/model_corrections_$(corner).txt)
VIEWS_SIGNOFF_CHECKS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/reports/signoff_$(corner).txt)
VIEWS_SIGNOFF_REPORTS = $(foreach corner,$(VIEWS_CORNERS),$(foreach report,signoff_flat model_pins,$(VIEWS_DIR)/reports/$(report)_$(corner).txt))
VIEWS_ALL = $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_SOURCE_SDC) \
    $(VIEWS_PINS) $(VIEWS_FLAT) $(VIEWS_PORTS) $(VIEWS_CORRECTIONS) $(VIEWS_SDC_CHECKS) $(VIEWS_SIGNOFF_CHECKS)

# Functional constraints for the timing models, without the driving cells
VIEWS_MODEL_SDC = $(VIEWS_WORK)/model_sdc/tree_aggregator_func.sdc

.PHONY: views views-signoff
.SECONDARY: $(VIEWS_SIGNOFF_REPORTS)

views: $(VIEWS_ALL)
	@for file in $(VIEWS_ALL); do \
	    if [ ! -s $$file ]; then echo "views: $$file is missing or empty"; exit 1; fi; \
	done
	@echo "views: $(words $(VIEWS_ALL)) files of revision $(REVISION) in $(VIEWS_DIR)"

# One tool session: $(1) environment, $(2) tool, $(3) script, $(4) log, $(5) files to remove on failure.
# A log line that reports an error fails the session even when the tool ends with 0.
define views_session
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/reports $(VIEWS_WORK)
	$(1) VIEWS_PLATFORM=$(VIEWS_PLATFORM) timeout $(VIEWS_TIMEOUT) taskset -c $(VIEWS_CPUS) \
	    $(2) -no_splash -threads 1 -exit $(3) > $(4) 2>&1 \
	    && ! grep -E '^(\[ERROR|Error)' $(4) \
	    || { tail -n 20 $(4); rm -f $(5); echo "views: session failed, see $(4)"; exit 1; }
endef

$(VIEWS_GDS): $(VIEWS_LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PINS) &: $(VIEWS_LAYOUT)/6_final.odb scripts/views_layout.tcl
	$(call views_session,VIEWS_ODB=$< VIEWS_LEF=$(VIEWS_LEF) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_PINS=$(VIEWS_PINS),\
	    $(VIEWS_LAYPNR),scripts/views_layout.tcl,$(VIEWS_DIR)/logs/layout.log,$(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PINS))

# Block constraints by mode, as committed, for their comments
$(VIEWS_DIR)/sdc/source/%.sdc: $(VIEWS_CONSTRAINTS)/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Hand-off constraints by mode, one session a mode
# The committed SDC is read with the hand-off netlist and the parasitics of every corner in
# VIEWS_SDC_CORNERS, so that each port budget names the register nearest the mean clock arrival at all of
# them, and is written out without the helper that found it. openroad, not laypnr, runs the session
# because sign-off times the layout in openroad.
VIEWS_SDC_CORNERS ?= SS TT FF
VIEWS_SDC_SPEF = $(foreach corner,$(VIEWS_SDC_CORNERS),$(corner) $(VIEWS_DIR)/tree_aggregator_$(corner).spef)

$(VIEWS_SDC): $(VIEWS_DIR)/sdc/tree_aggregator_%.sdc: $(VIEWS_NETLIST) $(VIEWS_SPEF) \
    $(VIEWS_CONSTRAINTS)/tree_aggregator_%.sdc $(VIEWS_CONSTRAINTS)/tree_aggregator_common.sdc \
    scripts/views_sdc.tcl scripts/views_libraries.tcl scripts/views_lef.tcl
	mkdir -p $(@D) $(VIEWS_WORK)/sdc_written
	$(call views_session,VIEWS_CORNERS="$(VIEWS_SDC_CORNERS)" VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF_FILES="$(VIEWS_SDC_SPEF)" \
	        VIEWS_SOURCE_SDC=$(VIEWS_CONSTRAINTS)/tree_aggregator_$*.sdc VIEWS_RAW_SDC=$(VIEWS_WORK)/sdc_written/$(@F) \
	        VIEWS_HANDOFF_SDC=$@ VIEWS_REVISION=$(REVISION) VIEWS_MODE=$*,\
	    $(VIEWS_OPENROAD),scripts/views_sdc.tcl,$(VIEWS_DIR)/logs/sdc_$*.log,$@)

# The functional SDC sources the common one from its own folder, so both are copied, and every
# set_driving_cell command is dropped with its continuation lines.
$(VIEWS_MODEL_SDC): $(VIEWS_CONSTRAINTS)/tree_aggregator_func.sdc $(VIEWS_CONSTRAINTS)/tree_aggregator_common.sdc
	mkdir -p $(@D)
	for file in $^; do \
	    sed '/^[[:space:]]*set_driving_cell/{:more;/\\$$/{N;bmore};d}' $$file > $(@D)/$$(basename $$file); \
	done
	! grep -n set_driving_cell $(@D)/*.sdc || { rm -f $(@D)/*.sdc; exit 1; }

# Parasitics
# openroad extracts the final DEF with the kit's rules and via resistances, as sign-off does, because
# laypnr's own extraction read about 8% more wire capacitance. The kit's rules hold one RC corner, so the
# three corners' files hold the same values.
VIEWS_EXTRACTED = $(VIEWS_WORK)/extracted.spef

$(VIEWS_EXTRACTED): $(VIEWS_LAYOUT)/6_final.def scripts/views_extract.tcl scripts/views_lef.tcl
	$(call views_session,VIEWS_DEF=$< VIEWS_SPEF=$@,$(VIEWS_OPENROAD),scripts/views_extract.tcl,$(VIEWS_DIR)/logs/extract.log,$@)

$(VIEWS_SPEF): $(VIEWS_EXTRACTED)
	cp $< $@

# Timing model of each corner, one session a corner, from laypnr's database with the hand-off parasitics
$(VIEWS_WORK)/model_%_0.lib: $(VIEWS_LAYOUT)/6_final.odb $(VIEWS_DIR)/tree_aggregator_%.spef $(VIEWS_MODEL_SDC) \
    scripts/views_corner.tcl scripts/views_libraries.tcl tools/views_model.tcl
	$(call views_session,VIEWS_CORNER=$* VIEWS_ODB=$< VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) \
	        VIEWS_SPEF=$(VIEWS_DIR)/tree_aggregator_$*.spef VIEWS_LIBERTY=$@ VIEWS_MODEL_SETTINGS=tools/views_model.tcl,\
	    $(VIEWS_LAYPNR),scripts/views_corner.tcl,$(VIEWS_DIR)/logs/corner_$*.log,$@)

# Correction of each model by the flat timing of the hand-off netlist and SPEF
# The model lumps each port's wire at its pin and folds the clock latency into the resets' bound, which
# ignores it, so it misses the flat figure by up to 2 ps at the ports and by the insertion delay at the
# resets' bound. sta times the model in the wrapper at the block's stated drivers and loads, and every
# signal pin's arcs then move by the model's excess slack over the flat figure plus VIEWS_MODEL_GUARD_PS.
# The second pass takes up the block's derate on the output arcs. A correction beyond
# VIEWS_MODEL_CORRECTION_PS, or beyond the clock's insertion delay at a reset, stops the model.
VIEWS_BOUND_PORTS ?= rst_n presetn
VIEWS_MODEL_GUARD_PS ?= 0.05
VIEWS_MODEL_CORRECTION_PS ?= 3

# $(1) corner, $(2) pass, $(3) corrected model, $(4) corrections so far
define views_model_pass
$(VIEWS_WORK)/model_$(1)_$(2).pins: $(VIEWS_WORK)/model_$(1)_$(2).lib $(VIEWS_DIR)/reports/flat_$(1).txt $(VIEWS_PINS) \
    $(VIEWS_CONSTRAINTS)/tree_aggregator_func.sdc scripts/views_model.tcl scripts/views_ports.tcl scripts/views_libraries.tcl
	$$(call views_session,VIEWS_CORNER=$(1) VIEWS_LIBERTY=$$< VIEWS_FLAT_REPORT=$(VIEWS_DIR)/reports/flat_$(1).txt \
	        VIEWS_PINS=$(VIEWS_PINS) VIEWS_SDC=$(VIEWS_CONSTRAINTS)/tree_aggregator_func.sdc VIEWS_BOUND_PORTS="$(VIEWS_BOUND_PORTS)" \
	        VIEWS_WRAPPER=$(VIEWS_WORK)/wrapper_$(1)_$(2).v VIEWS_REPORT=$(VIEWS_WORK)/model_$(1)_$(2).ports VIEWS_MODEL_PINS=$$@,\
	    sta,scripts/views_model.tcl,$(VIEWS_DIR)/logs/model_$(1)_$(2).log,$$@)

$(3): $(VIEWS_WORK)/model_$(1)_$(2).lib $(VIEWS_WORK)/model_$(1)_$(2).pins $(VIEWS_DIR)/reports/flat_$(1).txt scripts/views_correct.tcl
	VIEWS_LIBERTY_IN=$$< VIEWS_LIBERTY_OUT=$$@ VIEWS_MODEL_PINS=$(VIEWS_WORK)/model_$(1)_$(2).pins \
	    VIEWS_FLAT_REPORT=$(VIEWS_DIR)/reports/flat_$(1).txt VIEWS_BOUND_PORTS="$(VIEWS_BOUND_PORTS)" \
	    VIEWS_MODEL_GUARD_PS=$(VIEWS_MODEL_GUARD_PS) VIEWS_MODEL_CORRECTION_PS=$(VIEWS_MODEL_CORRECTION_PS) \
	    VIEWS_CORRECTIONS_IN=$(4) VIEWS_CORRECTIONS_OUT=$(VIEWS_DIR)/logs/model_corrections_$(1)_$(2).txt \
	    tclsh scripts/views_correct.tcl > $(VIEWS_DIR)/logs/correct_$(1)_$(2).log 2>&1 \
	    || { cat $(VIEWS_DIR)/logs/correct_$(1)_$(2).log; rm -f $$@; echo "views: the $(1) model cannot be corrected"; exit 1; }
endef
$(foreach corner,$(VIEWS_CORNERS),\
    $(eval $(call views_model_pass,$(corner),0,$(VIEWS_WORK)/model_$(corner)_1.lib,))\
    $(eval $(call views_model_pass,$(corner),1,$(VIEWS_DIR)/tree_aggregator_$(corner).lib,$(VIEWS_DIR)/logs/model_corrections_$(corner)_0.txt)))

$(VIEWS_DIR)/reports/model_corrections_%.txt: $(VIEWS_DIR)/tree_aggregator_%.lib
	cp $(VIEWS_DIR)/logs/model_corrections_$*_1.txt $@

# Checks of each corner's views
# The hand-off netlist and SPEF are timed flat with the functional SDC in openroad, whose mean clock
# arrival leaves the macros out as sign-off's does (sta counts them), and the timing model in a wrapper
# under the same SDC. The model's worst slack at each group of ports may exceed the flat one by at most
# VIEWS_MODEL_MARGIN_PS.
VIEWS_MODEL_MARGIN_PS ?= 2

$(VIEWS_DIR)/reports/flat_%.txt: $(VIEWS_NETLIST) $(VIEWS_DIR)/tree_aggregator_%.spef $(VIEWS_CONSTRAINTS)/tree_aggregator_func.sdc \
    scripts/views_flat.tcl scripts/views_ports.tcl scripts/views_libraries.tcl \
    scripts/views_lef.tcl
	$(call views_session,VIEWS_CORNER=$* VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_DIR)/tree_aggregator_$*.spef \
	        VIEWS_SDC=$(VIEWS_CONSTRAINTS)/tree_aggregator_func.sdc VIEWS_BOUND_PORTS="$(VIEWS_BOUND_PORTS)",\
	    $(VIEWS_OPENROAD),scripts/views_flat.tcl,$(VIEWS_DIR)/logs/flat_$*.log,$@)
	grep -E '^(annotation|clock_arrival|port|pin|bound|overall) ' $(VIEWS_DIR)/logs/flat_$*.log > $@

$(VIEWS_DIR)/reports/ports_%.txt $(VIEWS_DIR)/reports/model_pins_%.txt: $(VIEWS_DIR)/tree_aggregator_%.lib $(VIEWS_DIR)/reports/flat_%.txt $(VIEWS_PINS) \
    $(VIEWS_CONSTRAINTS)/tree_aggregator_func.sdc scripts/views_model.tcl scripts/views_ports.tcl scripts/views_libraries.tcl
	$(call views_session,VIEWS_CORNER=$* VIEWS_LIBERTY=$< VIEWS_FLAT_REPORT=$(VIEWS_DIR)/reports/flat_$*.txt \
	        VIEWS_PINS=$(VIEWS_PINS) VIEWS_SDC=$(VIEWS_CONSTRAINTS)/tree_aggregator_func.sdc \
	        VIEWS_WRAPPER=$(VIEWS_WORK)/wrapper_$*.v VIEWS_MODEL_MARGIN_PS=$(VIEWS_MODEL_MARGIN_PS) VIEWS_REPORT=$(VIEWS_DIR)/reports/ports_$*.txt \
	        VIEWS_MODEL_PINS=$(VIEWS_DIR)/reports/model_pins_$*.txt VIEWS_BOUND_PORTS="$(VIEWS_BOUND_PORTS)",\
	    sta,scripts/views_model.tcl,$(VIEWS_DIR)/logs/model_$*.log,$(VIEWS_DIR)/reports/ports_$*.txt $(VIEWS_DIR)/reports/model_pins_$*.txt)
	cat $(VIEWS_DIR)/reports/ports_$*.txt

# Each corner's views against sign-off, port by port
# Sign-off's figures come from its own database and SPEF of the same layout in VIEWS_SIGNOFF, timed flat by
# the same openroad script as the views, and the run's DEF must be the one that the views were written from.
# The flat views and the model may differ from them by at most VIEWS_SIGNOFF_MARGIN_PS at setup and hold,
# and never read better at hold.
VIEWS_SIGNOFF_MARGIN_PS ?= 1

views-signoff: $(VIEWS_SIGNOFF_CHECKS)

$(VIEWS_DIR)/reports/signoff_flat_%.txt: $(VIEWS_SIGNOFF)/layout/final.odb $(VIEWS_SIGNOFF)/parasitics/%.spef \
    $(VIEWS_SIGNOFF)/report.json $(VIEWS_LAYOUT)/6_final.def $(VIEWS_CONSTRAINTS)/tree_aggregator_func.sdc \
    scripts/views_gap.tcl scripts/views_ports.tcl scripts/views_libraries.tcl
	@grep -q $$(sha256sum $(VIEWS_LAYOUT)/6_final.def | cut -c1-64) $(VIEWS_SIGNOFF)/report.json \
	    || { echo "views: $(VIEWS_SIGNOFF) did not sign off $(VIEWS_LAYOUT)/6_final.def"; exit 1; }
	$(call views_session,VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_SIGNOFF)/layout/final.odb VIEWS_SPEF=$(VIEWS_SIGNOFF)/parasitics/$*.spef \
	        VIEWS_SDC=$(VIEWS_CONSTRAINTS)/tree_aggregator_func.sdc VIEWS_WORK=$(VIEWS_WORK) VIEWS_BOUND_PORTS="$(VIEWS_BOUND_PORTS)",\
	    $(VIEWS_OPENROAD),scripts/views_gap.tcl,$(VIEWS_DIR)/logs/signoff_flat_$*.log,$@)
	grep -E '^(clock_arrival|port|pin|bound|overall) ' $(VIEWS_DIR)/logs/signoff_flat_$*.log > $@

$(VIEWS_DIR)/reports/signoff_%.txt: $(VIEWS_DIR)/reports/signoff_flat_%.txt $(VIEWS_DIR)/reports/flat_%.txt \
    $(VIEWS_DIR)/reports/model_pins_%.txt scripts/views_signoff.tcl
	VIEWS_CORNER=$* VIEWS_SIGNOFF_REPORT=$< VIEWS_FLAT_REPORT=$(VIEWS_DIR)/reports/flat_$*.txt \
	    VIEWS_MODEL_PINS=$(VIEWS_DIR)/reports/model_pins_$*.txt VIEWS_SIGNOFF_MARGIN_PS=$(VIEWS_SIGNOFF_MARGIN_PS) \
	    VIEWS_REPORT=$(VIEWS_DIR)/logs/signoff_$*.txt tclsh scripts/views_signoff.tcl > $(VIEWS_DIR)/logs/signoff_$*.log 2>&1 \
	    || { cat $(VIEWS_DIR)/logs/signoff_$*.log; echo "views: $* differs from sign-off, see $(VIEWS_DIR)/logs/signoff_$*.txt"; exit 1; }
	cat $(VIEWS_DIR)/logs/signoff_$*.log
	cp $(VIEWS_DIR)/logs/signoff_$*.txt $@

# Each hand-off SDC read alone with the hand-off netlist and SPEF, setup at the slow corner and hold at the
# fast one. Its worst slack at every group of ports and over the whole design must agree within
# VIEWS_SDC_MARGIN_PS with the flat timing of the committed SDC in openroad at that corner, with the
# parasitics of every corner in VIEWS_SDC_CORNERS loaded so that both pick the same reference registers.
VIEWS_SDC_MARGIN_PS ?= 0.5

# $(1) mode, $(2) check, $(3) corner
define views_sdc_check
$(VIEWS_DIR)/reports/flat_sdc_$(1)_$(3).txt: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_FLAT) $(VIEWS_CONSTRAINTS)/tree_aggregator_$(1).sdc \
    $(VIEWS_CONSTRAINTS)/tree_aggregator_common.sdc scripts/views_flat.tcl scripts/views_ports.tcl scripts/views_libraries.tcl \
    scripts/views_lef.tcl
	$$(call views_session,VIEWS_CORNERS="$(VIEWS_SDC_CORNERS)" VIEWS_CORNER=$(3) VIEWS_NETLIST=$(VIEWS_NETLIST) \
	        VIEWS_SPEF_FILES="$(VIEWS_SDC_SPEF)" VIEWS_SDC=$(VIEWS_CONSTRAINTS)/tree_aggregator_$(1).sdc,\
	    $(VIEWS_OPENROAD),scripts/views_flat.tcl,$(VIEWS_DIR)/logs/flat_sdc_$(1)_$(3).log,$$@)
	grep -E '^(reference|port|overall) ' $(VIEWS_DIR)/logs/flat_sdc_$(1)_$(3).log > $$@

$(VIEWS_DIR)/reports/sdc_$(1)_$(2).txt: $(VIEWS_DIR)/sdc/tree_aggregator_$(1).sdc $(VIEWS_DIR)/reports/flat_sdc_$(1)_$(3).txt \
    $(VIEWS_NETLIST) $(VIEWS_DIR)/tree_aggregator_$(3).spef scripts/views_sdc_check.tcl scripts/views_ports.tcl \
    scripts/views_libraries.tcl
	$$(call views_session,VIEWS_CORNER=$(3) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_DIR)/tree_aggregator_$(3).spef \
	        VIEWS_HANDOFF_SDC=$(VIEWS_DIR)/sdc/tree_aggregator_$(1).sdc VIEWS_FLAT_REPORT=$(VIEWS_DIR)/reports/flat_sdc_$(1)_$(3).txt \
	        VIEWS_SDC_CHECK=$(2) VIEWS_SDC_MARGIN_PS=$(VIEWS_SDC_MARGIN_PS) VIEWS_REPORT=$$@,\
	    sta,scripts/views_sdc_check.tcl,$(VIEWS_DIR)/logs/sdc_$(1)_$(2).log,$$@)
	cat $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach check,setup hold,\
    $(eval $(call views_sdc_check,$(mode),$(check),$(VIEWS_CHECK_CORNER_$(check))))))
