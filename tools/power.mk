# Macro access duty and memory clock gate cover in poppy

POWER_DIR ?= build/power_duty
POWER_CPUS ?= 4-6
POWER_SCRIPT = tests/power/macro_duty.py
POWER_MONITOR = tests/power/macro_access_monitor.sv
POWER_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POWER_POPPY = taskset -c $(POWER_CPUS) poppy sim --threads 1 --build-threads 3 --top tree_aggregator_tb

# Sources and runs come from a copy's design description, and the clock gate cell takes the kit's behavioural
# model. A copy whose memory wrappers have gate enables gets the monitors with their gates, any other the
# ungated ones.
DUTY_DESIGN ?= build/eco/c/src/design.json
GATE_DESIGN ?= build/eco/compact/src/design.json
power_sources = $(shell python3 $(POWER_SCRIPT) sources $(1))
power_gated = $(shell grep -l 'gate_enable' $(filter %_memory.sv,$(call power_sources,$(1))) /dev/null)
power_bind = tests/power/$(if $(call power_gated,$(1)),gate,macro)_duty_bind.sv
power_folder = $(POWER_DIR)/$(2)_$(notdir $(patsubst %/src/design.json,%,$(1)))

# Arguments for a design description and a build folder
power_arguments = --timescale $(shell python3 $(POWER_SCRIPT) timescale $(1)) --cache $(2)/cache \
    $(call power_sources,$(1)) $(POWER_CELLS) \
    $(addprefix +incdir+,$(shell python3 $(POWER_SCRIPT) includes $(1))) \
    $(addprefix +define+,$(shell python3 $(POWER_SCRIPT) defines $(1))) \
    $(POWER_MONITOR) $(call power_bind,$(1))

.PHONY: macro-duty gate-cover

# The sustained workload on one copy, with the enabled and gate-open cycles of every macro clock pin
macro-duty:
	@test -f $(POWER_CELLS) || { echo "FAIL  no clock gate cell model $(POWER_CELLS)"; exit 1; }
	@folder=$(call power_folder,$(DUTY_DESIGN),duty); mkdir -p $$folder; \
	workload="$$(python3 $(POWER_SCRIPT) workload $(DUTY_DESIGN))" || exit 1; \
	echo "macro-duty: $(DUTY_DESIGN) with $(call power_bind,$(DUTY_DESIGN)), $$workload"; \
	$(POWER_POPPY) $(call power_arguments,$(DUTY_DESIGN),$$folder) $$workload > $$folder/workload.log 2>&1; \
	status=$$?; \
	python3 $(POWER_SCRIPT) check $$folder/workload.log || { echo "FAIL  poppy exit $$status"; exit 1; }; \
	test $$status -eq 0 || { echo "FAIL  poppy exit $$status, see $$folder/workload.log"; exit 1; }; \
	python3 $(POWER_SCRIPT) table $$folder/workload.log

# Every bench run of the gated copy with the monitors, one after another on a shared build. A run fails on a
# non-zero exit, a missing BENCH PASS, a fired assertion, or a monitor line that is missing or counts an access
# with its gate closed.
gate-cover:
	@test -f $(POWER_CELLS) || { echo "FAIL  no clock gate cell model $(POWER_CELLS)"; exit 1; }
	@test -n "$(call power_gated,$(GATE_DESIGN))" || { echo "FAIL  $(GATE_DESIGN) has no memory clock gates"; exit 1; }
	@folder=$(call power_folder,$(GATE_DESIGN),gate_cover); rm -f $$folder/run_*.log; mkdir -p $$folder; \
	python3 $(POWER_SCRIPT) runs $(GATE_DESIGN) > $$folder/runs.txt || exit 1; \
	echo "gate-cover: $(GATE_DESIGN), $$(wc -l < $$folder/runs.txt) runs"; \
	failed=0; number=0; \
	while read -r arguments; do \
	    number=$$((number + 1)); log=$$folder/run_$$number.log; \
	    $(POWER_POPPY) $(call power_arguments,$(GATE_DESIGN),$$folder) $$arguments > $$log 2>&1; \
	    status=$$?; \
	    echo "run $$number: $$arguments"; \
	    python3 $(POWER_SCRIPT) check $$log || failed=1; \
	    test $$status -eq 0 || { echo "FAIL  $$log: poppy exit $$status"; failed=1; }; \
	done < $$folder/runs.txt; \
	if [ $$failed -eq 0 ]; then echo "gate-cover: PASS"; else echo "gate-cover: FAIL"; fi; \
	exit $$failed
