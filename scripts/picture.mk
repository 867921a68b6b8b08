# Picture of a routed revision with its cells coloured by unit: make picture PICTURE_REVISION=base

FLOW_HOME ?= /opt/orfs/flow
PICTURE_REVISION ?= eco_b
PICTURE_LAYOUT = build/flow/results/asap7/tree_aggregator/$(PICTURE_REVISION)
PICTURE_DEF = $(PICTURE_LAYOUT)/6_final.def
PICTURE_PNG ?= build/picture/layout_units_$(PICTURE_REVISION).png
PICTURE_WIDTH ?= 1200
PICTURE_CPUS ?= 0-1
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: picture

# Only the DEF is read, so a database newer than it is refused rather than drawn from an older copy.
picture:
	@case "$(PICTURE_REVISION)" in base|eco_a|eco_b|eco_c) ;; \
	    *) echo "picture: PICTURE_REVISION is '$(PICTURE_REVISION)', not base, eco_a, eco_b or eco_c"; exit 1;; esac
	@test -f $(PICTURE_DEF) || { echo "picture: $(PICTURE_REVISION) is not routed, $(PICTURE_DEF) does not exist"; exit 1; }
	@test ! $(PICTURE_LAYOUT)/6_final.odb -nt $(PICTURE_DEF) || \
	    { echo "picture: $(PICTURE_DEF) is older than 6_final.odb beside it, write the DEF again first"; exit 1; }
	mkdir -p $(dir $(PICTURE_PNG))
	FLOW_HOME=$(FLOW_HOME) taskset -c $(PICTURE_CPUS) $(PICTURE_PYTHON) scripts/layout_view.py $(PICTURE_DEF) \
	    $(PICTURE_PNG).partial.png $(PICTURE_WIDTH) "tree_aggregator $(PICTURE_REVISION), routed (6_final.def)"
	mv $(PICTURE_PNG).partial.png $(PICTURE_PNG)
	@echo "picture: $(PICTURE_PNG)"
