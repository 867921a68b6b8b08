# ECO revisions: patched source copies, their cases, synthesis and checks, included by the Makefile

ECO_CPUS ?= 0-1
ECO_A_SOURCE := build/eco/a/src
ECO_B_SOURCE := build/eco/b/src
ECO_C_SOURCE := build/eco/c/src
COMPACT_SOURCE := build/eco/compact/src
ECO_A_SYN_DIR := build/eco/a/syn
ECO_B_SYN_DIR := build/eco/b/syn
ECO_C_SYN_DIR := build/eco/c/syn

# Copied sources
# Any change of these files or of a patch redoes the copy.
ECO_COPIED := rtl tb model tests
ECO_SOURCES = $(shell find $(ECO_COPIED) -type f ! -path '*/__pycache__/*') design.json eco/eco.mk eco/design_copy.py

ECO_A_PATCHES := eco/eco_a.patch
ECO_B_PATCHES := eco/eco_a.patch eco/eco_b_rtl.patch $(wildcard eco/eco_b_tests.patch)
ECO_C_PATCHES := $(ECO_B_PATCHES) eco/eco_c_rtl.patch $(wildcard eco/eco_c_tests.patch)
# The compact derivative is ECO C's function with the memories' clock gates
COMPACT_PATCHES := $(ECO_C_PATCHES) eco/compact_power.patch

# Copies the sources into $(1), applies the patches $(2) in order, writes the cases from the patched model
# and points the copy's design.json at the copy. The stamp is written last, so a failed step redoes the copy.
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	tar -cf - --exclude=__pycache__ $(ECO_COPIED) design.json | tar -xf - -C $(1)
	for patch_file in $(2); do \
	    echo "patch $$patch_file"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(1) < $$patch_file || exit 1; \
	done
	rm -rf $(1)/tests/cases
	PYTHONDONTWRITEBYTECODE=1 python3 $(1)/model/make_cases.py
	python3 eco/design_copy.py $(1)
	touch $(1)/.patched
endef

# RTL files of a copy, in the order of its design.json
eco_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json)

.PHONY: eco-a-source eco-b-source eco-c-source compact-source eco-a-synth eco-b-synth eco-c-synth eco-a-model eco-c-model \
    eco-a-unit eco-c-unit eco-a-formal

eco-a-source: $(ECO_A_SOURCE)/.patched

eco-b-source: $(ECO_B_SOURCE)/.patched

eco-c-source: $(ECO_C_SOURCE)/.patched

compact-source: $(COMPACT_SOURCE)/.patched

$(ECO_A_SOURCE)/.patched: $(ECO_SOURCES) $(ECO_A_PATCHES)
	$(call eco_copy,$(ECO_A_SOURCE),$(ECO_A_PATCHES))

$(ECO_B_SOURCE)/.patched: $(ECO_SOURCES) $(wildcard $(ECO_B_PATCHES))
	@test -f eco/eco_b_rtl.patch || { echo "eco-b-source: eco/eco_b_rtl.patch does not exist, so ECO B cannot be built"; exit 1; }
	$(call eco_copy,$(ECO_B_SOURCE),$(ECO_B_PATCHES))

$(ECO_C_SOURCE)/.patched: $(ECO_SOURCES) $(wildcard $(ECO_C_PATCHES))
	@test -f eco/eco_c_rtl.patch || { echo "eco-c-source: eco/eco_c_rtl.patch does not exist, so ECO C cannot be built"; exit 1; }
	$(call eco_copy,$(ECO_C_SOURCE),$(ECO_C_PATCHES))

$(COMPACT_SOURCE)/.patched: $(ECO_SOURCES) $(wildcard $(COMPACT_PATCHES))
	$(call eco_copy,$(COMPACT_SOURCE),$(COMPACT_PATCHES))

# Synthesis of each copy, with the base recipe
eco-a-synth: $(ECO_A_SYN_DIR)/$(SYN_TOP).v

eco-b-synth: $(ECO_B_SYN_DIR)/$(SYN_TOP).v

eco-c-synth: $(ECO_C_SYN_DIR)/$(SYN_TOP).v

$(ECO_A_SYN_DIR)/$(SYN_TOP).v: $(ECO_A_SOURCE)/.patched $(wildcard constraints/*.sdc) tools/synth.tcl
	$(call run_synthesis,$(call eco_files,$(ECO_A_SOURCE)),$(ECO_A_SYN_DIR))

$(ECO_B_SYN_DIR)/$(SYN_TOP).v: $(ECO_B_SOURCE)/.patched $(wildcard constraints/*.sdc) tools/synth.tcl
	$(call run_synthesis,$(call eco_files,$(ECO_B_SOURCE)),$(ECO_B_SYN_DIR))

$(ECO_C_SYN_DIR)/$(SYN_TOP).v: $(ECO_C_SOURCE)/.patched $(wildcard constraints/*.sdc) tools/synth.tcl
	$(call run_synthesis,$(call eco_files,$(ECO_C_SOURCE)),$(ECO_C_SYN_DIR))

# Checks of the ECO A copy
# The model's own checks and the aggregation unit bench run inside the copy, so they read its sources and cases.
# Includes that the copy lacks come from the repository (-I).
eco-a-model: $(ECO_A_SOURCE)/.patched
	cd $(ECO_A_SOURCE) && PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py
	cd $(ECO_A_SOURCE) && PYTHONDONTWRITEBYTECODE=1 python3 model/make_cases.py --check

eco-a-unit: $(ECO_A_SOURCE)/.patched
	$(MAKE) --no-print-directory -C $(ECO_A_SOURCE) -I $(CURDIR) -f $(CURDIR)/Makefile unit-aggregation \
	    UNIT_AGGREGATION_DIR=$(abspath build/eco/a/unit) UNIT_CPUS=$(ECO_CPUS)

# The base's proof tasks on the patched lanes, and the lanes' rounding cover. The same cover on the base RTL
# must fail, because its products truncate.
ECO_A_FORMAL_TASKS = $(FORMAL_TASKS) lane_rounding:rounded

eco-a-formal: $(ECO_A_SOURCE)/.patched
	taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory -C $(ECO_A_SOURCE) -f tests/formal/formal.mk formal \
	    FORMAL_DIR=$(abspath build/eco/a/formal) FORMAL_TASKS="$(ECO_A_FORMAL_TASKS)"
	taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory -f tests/formal/formal.mk formal \
	    FORMAL_DIR=build/eco/a/formal_base FORMAL_TASKS=lane_rounding:truncated

# Checks of the ECO C copy
eco-c-model: $(ECO_C_SOURCE)/.patched
	cd $(ECO_C_SOURCE) && PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py
	cd $(ECO_C_SOURCE) && PYTHONDONTWRITEBYTECODE=1 python3 model/make_cases.py --check

# Both unit benches, as for ECO B. The aggregation bench's core has ECO C's rounding input, which only the
# copy's bench can drive, so the run fails until eco_c_tests.patch connects it.
eco-c-unit: $(ECO_C_SOURCE)/.patched
	$(MAKE) --no-print-directory -k -C $(ECO_C_SOURCE) -I $(CURDIR) -f $(CURDIR)/Makefile unit-aggregation \
	    unit-saturation-status UNIT_AGGREGATION_DIR=$(abspath build/eco/c/unit/aggregation) \
	    UNIT_SATURATION_DIR=$(abspath build/eco/c/unit/saturation_status) UNIT_CPUS=$(ECO_CPUS)
