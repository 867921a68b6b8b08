# Clock tree checks on the final layout: slew at every tree pin, insertion delay and skew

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

.PHONY: clock-slew clock-skew clock-spef rounding-paths $(CLOCK_SLEW_RUNS) $(CLOCK_SKEW_RUNS) $(ROUNDING_RUNS)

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
	    timeout $(CLOCK_TIMEOUT) taskset -c $(CLOCK_CPUS) sta -no_splash -threads 1 -exit $(1) > $(CLOCK_WORK)/$@.log 2>&1; \
	    status=$$?; grep -E '^(clock (slew|skew)|rounding) ' $(CLOCK_WORK)/$@.log; \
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
