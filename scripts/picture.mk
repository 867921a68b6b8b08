# Pictures of laid-out revisions with their cells coloured by unit: make picture PICTURE_REVISION=base

FLOW_HOME ?= /opt/orfs/flow
PICTURE_REVISION ?= eco_b
PICTURE_STAGE ?= 6_final
PICTURE_RESULTS = build/flow/results/asap7/tree_aggregator
PICTURE_DEF = $(PICTURE_RESULTS)/$(PICTURE_REVISION)/$(PICTURE_STAGE).def
PICTURE_NAME = $(basename $(notdir $(PICTURE_DEF)))
PICTURE_SUFFIX = $(if $(filter 6_final,$(PICTURE_NAME)),,_$(PICTURE_NAME))
PICTURE_PNG ?= build/picture/layout_units_$(PICTURE_REVISION)$(PICTURE_SUFFIX).png
PICTURE_WIDTH ?= 1200
PICTURE_CPUS ?= 0-1
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Same scale for both layouts of picture-compare
PICTURE_COMPARE ?= compact
PICTURE_SCALE ?= 3.2px/um

.PHONY: picture picture-compare

picture_state = $(if $(filter 6_final,$(1)),routed,$(if $(filter 3_%,$(1)),placed,$(1)))

# Only the DEF is read, so a database newer than it is refused rather than drawn from an older copy.
define picture_check
	@test -f $(1) || { echo "picture: $(1) does not exist"; exit 1; }
	@test ! $(patsubst %.def,%.odb,$(1)) -nt $(1) || \
	    { echo "picture: $(1) is older than the database beside it, write the DEF again first"; exit 1; }
endef

# Picture: DEF, PNG, width or scale, revision
define picture_draw
	mkdir -p $(dir $(2))
	FLOW_HOME=$(FLOW_HOME) taskset -c $(PICTURE_CPUS) $(PICTURE_PYTHON) scripts/layout_view.py $(1) \
	    $(2).partial.png $(3) "tree_aggregator $(4), $(call picture_state,$(basename $(notdir $(1)))) \
	    ($(notdir $(1)))"
	mv $(2).partial.png $(2)
	@echo "picture: $(2)"
endef

# Picture at the common scale, with the unit density table beside it: revision
picture_compare_def = $(PICTURE_RESULTS)/$(1)/$(PICTURE_STAGE).def
picture_compare_stem = build/picture/compare_$(1)_$(PICTURE_STAGE)
define picture_compare
	$(call picture_check,$(call picture_compare_def,$(1)))
	$(call picture_draw,$(call picture_compare_def,$(1)),$(call picture_compare_stem,$(1)).png,$(PICTURE_SCALE),$(1))
	FLOW_HOME=$(FLOW_HOME) taskset -c $(PICTURE_CPUS) $(PICTURE_PYTHON) scripts/unit_density.py \
	    $(call picture_compare_def,$(1)) > $(call picture_compare_stem,$(1)).txt.partial
	mv $(call picture_compare_stem,$(1)).txt.partial $(call picture_compare_stem,$(1)).txt
	@echo "picture: $(call picture_compare_stem,$(1)).txt"
endef

# A DEF given on the command line may come from any layout, such as a trial placement.
picture:
	@case "$(PICTURE_REVISION)" in base|eco_a|eco_b|eco_c|compact) ;; \
	    *) test "$(origin PICTURE_DEF)" = "command line" || { echo "picture: PICTURE_REVISION is" \
	    "'$(PICTURE_REVISION)', not base, eco_a, eco_b, eco_c or compact, and no PICTURE_DEF is given"; exit 1; };; esac
	$(call picture_check,$(PICTURE_DEF))
	$(call picture_draw,$(PICTURE_DEF),$(PICTURE_PNG),$(PICTURE_WIDTH),$(PICTURE_REVISION))

picture-compare:
	$(call picture_compare,base)
	$(call picture_compare,$(PICTURE_COMPARE))
