# Clock tree checks on the final layout: slew at every tree pin, insertion delay and skew, and the macro clock gates

FLOW_HOME ?= /opt/orfs/flow
CLOCK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CLOCK_VARIANT ?= base
CLOCK_LAYOUT ?= build/flow/results/asap7/tree_aggregator/$(CLOCK_VARIANT)
CLOCK_DEF ?= $(CLOCK_LAYOUT)/6_final.def
CLOCK_WORK ?= build/clock/$(CLOCK_VARIANT)
CLOCK_NETLIST = $(CLOCK_WORK)/final.v
CLOCK_SPEF = $(CLOCK_WORK)/final.spef
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= SS TT FF
# In shift mode the clock gates' test enable is held at 1, and the timer then passes no rising edge
# through them, so their registers have no arrival there. The tree is the same in both modes.
CLOCK_SKEW_MODES ?= func
CLOCK_CPUS ?= 0-3
CLOCK_TIMEOUT ?= 1800
# Empty: the SDC's clock-path limit alone. A value in ps can only tighten it.
CLOCK_SLEW_LIMIT_PS ?=

CLOCK_SLEW_RUNS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),clock-slew-$(mode)-$(corner)))
CLOCK_SKEW_RUNS := $(foreach mode,$(CLOCK_SKEW_MODES),$(foreach corner,$(CLOCK_CORNERS),clock-skew-$(mode)-$(corner)))

ROUNDING_RUNS := rounding-paths-func-SS rounding-paths-func-FF

# Macro clock gates: the lead that the layout stages give each macro pin over its drivers at SS, and the
# tolerance that the final wires may take from it
MACRO_LEAD_PS ?= 75
MACRO_LEAD_TOLERANCE_PS ?= 10
GATE_SLEW_RUNS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),gate-slew-$(mode)-$(corner)))
MACRO_LEAD_RUNS := macro-lead-func-SS macro-lead-func-FF
GATE_ENABLE_RUNS := gate-enable-func-SS gate-enable-shift-SS
MACRO_HOLD_WORK = $(CLOCK_WORK)/hold

.PHONY: clock-slew clock-skew clock-spef rounding-paths $(CLOCK_SLEW_RUNS) $(CLOCK_SKEW_RUNS) $(ROUNDING_RUNS) \
    macro-gates gate-slew macro-lead gate-enable macro-hold-buffers $(GATE_SLEW_RUNS) $(MACRO_LEAD_RUNS) $(GATE_ENABLE_RUNS)

# Netlist and parasitics, both from the final DEF
# The extraction is the hand-off views' own, with the kit's rules and via resistances as sign-off has them.
clock-spef: $(CLOCK_SPEF)

$(CLOCK_SPEF) $(CLOCK_NETLIST) &: $(CLOCK_DEF) scripts/views_extract.tcl scripts/views_lef.tcl
	mkdir -p $(CLOCK_WORK)
	VIEWS_PLATFORM=$(CLOCK_PLATFORM) VIEWS_DEF=$(CLOCK_DEF) VIEWS_SPEF=$(CLOCK_SPEF).partial \
	    VIEWS_NETLIST=$(CLOCK_NETLIST).partial \
	    timeout $(CLOCK_TIMEOUT) taskset -c $(CLOCK_CPUS) openroad -no_splash -threads 1 -exit scripts/views_extract.tcl \
	    > $(CLOCK_WORK)/extract.log 2>&1 || { tail -n 20 $(CLOCK_WORK)/extract.log; exit 1; }
	mv $(CLOCK_NETLIST).partial $(CLOCK_NETLIST)
	mv $(CLOCK_SPEF).partial $(CLOCK_SPEF)

# One timer session for each mode and corner
# The run's name gives them: clock-slew-MODE-CORNER.
define clock_session
	mkdir -p $(CLOCK_WORK)
	CLOCK_PLATFORM=$(CLOCK_PLATFORM) CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_SPEF=$(CLOCK_SPEF) \
	    CLOCK_MODE=$(word 3,$(subst -, ,$@)) CLOCK_CORNER=$(word 4,$(subst -, ,$@)) \
	    CLOCK_SDC=constraints/tree_aggregator_$(word 3,$(subst -, ,$@)).sdc \
	    CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	    MACRO_LEAD_PS=$(MACRO_LEAD_PS) MACRO_LEAD_TOLERANCE_PS=$(MACRO_LEAD_TOLERANCE_PS) \
	    timeout $(CLOCK_TIMEOUT) taskset -c $(CLOCK_CPUS) sta -no_splash -threads 1 -exit $(1) > $(CLOCK_WORK)/$@.log 2>&1; \
	    status=$$?; grep -E '^(clock (slew|skew)|rounding|gate (slew|enable)|macro lead) ' $(CLOCK_WORK)/$@.log; \
	    if [ $$status -ne 0 ]; then grep -E '^Error' $(CLOCK_WORK)/$@.log; echo "$@ failed, see $(CLOCK_WORK)/$@.log"; exit 1; fi
endef

$(CLOCK_SLEW_RUNS): $(CLOCK_SPEF) $(CLOCK_NETLIST)
	$(call clock_session,scripts/clock_slew.tcl)

$(CLOCK_SKEW_RUNS): $(CLOCK_SPEF) $(CLOCK_NETLIST)
	$(call clock_session,scripts/clock_skew.tcl)

clock-slew: $(CLOCK_SLEW_RUNS)
	@echo "clock-slew: $(words $(CLOCK_SLEW_RUNS)) modes and corners within the clock-path slew limit"

clock-skew: $(CLOCK_SKEW_RUNS)
	@echo "clock-skew: insertion delay and skew read at $(words $(CLOCK_SKEW_RUNS)) corners"

# Setup at SS and hold at FF of the compact derivative's rounding clones, into them and through their products
$(ROUNDING_RUNS): $(CLOCK_SPEF) $(CLOCK_NETLIST)
	$(call clock_session,scripts/rounding_paths.tcl)

rounding-paths: $(ROUNDING_RUNS)
	@echo "rounding-paths: setup and hold of the rounding clones met"

# Macro clock gates of the compact derivative
# Each check finds the gates itself, as the clock gates whose output reaches a macro clock pin through buffers,
# and fails where a macro clock pin has no gate or no buffer behind its gate.

# Slew at the gates, their buffers and feeders and the macro pins, in every mode and corner
$(GATE_SLEW_RUNS): $(CLOCK_SPEF) $(CLOCK_NETLIST)
	$(call clock_session,scripts/macro_gate_slew.tcl)

# Macro clock arrival against the registers that drive each macro, and hold at its inputs, at SS and FF
$(MACRO_LEAD_RUNS): $(CLOCK_SPEF) $(CLOCK_NETLIST)
	$(call clock_session,scripts/macro_lead.tcl)

# Worst enable path of each gate at SS, in both modes
$(GATE_ENABLE_RUNS): $(CLOCK_SPEF) $(CLOCK_NETLIST)
	$(call clock_session,scripts/macro_gate_enable.tcl)

gate-slew: $(GATE_SLEW_RUNS)
	@echo "gate-slew: macro gates, buffers and feeders within the clock-path limit in $(words $(GATE_SLEW_RUNS)) runs"

macro-lead: $(MACRO_LEAD_RUNS)
	@echo "macro-lead: macro pins $(MACRO_LEAD_PS) less $(MACRO_LEAD_TOLERANCE_PS) ps ahead of their drivers at SS, hold met"

gate-enable: $(GATE_ENABLE_RUNS)
	@echo "gate-enable: every macro gate's enable met at SS in both modes"

# Hold buffers of the same layout by class, from the flow's own SPEF, for comparison with earlier releases
macro-hold-buffers:
	$(MAKE) --no-print-directory -f scripts/hold.mk hold-buffers HOLD_LAYOUT=$(CLOCK_LAYOUT) HOLD_WORK=$(MACRO_HOLD_WORK) \
	    HOLD_CPUS=$(CLOCK_CPUS)

macro-gates: gate-slew macro-lead gate-enable
