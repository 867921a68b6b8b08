# Equivalence of the compact derivative (eqcheck) against ECO C's RTL and against its own RTL

COMPACT_EQ_ECO_C_SOURCE ?= build/eco/c/src
COMPACT_EQ_SOURCE ?= build/eco/compact/src
COMPACT_EQ_NETLIST ?= build/compact/syn/$(SYN_TOP).v
COMPACT_EQ_STAGES ?= build/compact/syn/stages
COMPACT_EQ_DIR = $(realpath build)/compact_eq
COMPACT_EQ_MACROS = fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64
COMPACT_EQ_MACRO_CLOCKS ?= 14

compact_eq_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json)
compact_eq_libs = '$(subst $(space),'$(comma) ',$(strip $(SYN_LIBS)))'

# Reference from RTL files $(2), netlist copy without scan_out and the synthesis stages, in folder $(1)
define compact_eq_inputs
	test -d $(COMPACT_EQ_STAGES)
	taskset -c $(SYN_CPUS) gatesyn ref --top $(SYN_TOP) $(addprefix --lib ,$(SYN_LIBS)) --remove-port scan_out \
	    --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(2) > $(1)/reference.log 2>&1 \
	    || { tail -n 40 $(1)/reference.log; exit 1; }
	tclsh tools/eqcheck/drop_scan_out.tcl $(SYN_TOP) $(COMPACT_EQ_NETLIST) $(1)/netlist.v
	cp -r $(COMPACT_EQ_STAGES) $(1)/in/stages
endef

# Job file from template $(2) in folder $(1), then the check; only exit code 0 passes
define compact_eq_run
	sed -e 's|@TOP@|$(SYN_TOP)|g' -e "s|@LIBS@|$(compact_eq_libs)|" \
	    -e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(SYN_THREADS)|' $(2) > $(1)/job.yaml
	cd $(1) && taskset -c $(SYN_CPUS) eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -n 20 eqcheck.log; echo "eqcheck exit $$status"; exit $$status
endef

.PHONY: compact-equivalence compact-equivalence-pins compact-equivalence-gates compact-netlist-equivalence

compact-equivalence: compact-equivalence-pins compact-equivalence-gates

# Every output, register and macro pin but the macro clocks
# The netlist's macro clock pins are moved ahead of their gates, so that this proof says nothing of the gating,
# and ECO C's RTL is compared under the base job's options.
compact-equivalence-pins: $(COMPACT_EQ_NETLIST) $(COMPACT_EQ_ECO_C_SOURCE)/.patched
	test -n "$(realpath build)"
	rm -rf $(COMPACT_EQ_DIR)/pins
	mkdir -p $(COMPACT_EQ_DIR)/pins/in
	$(call compact_eq_inputs,$(COMPACT_EQ_DIR)/pins,$(call compact_eq_files,$(COMPACT_EQ_ECO_C_SOURCE)))
	tclsh tools/eqcheck/ungate_macro_clocks.tcl $(COMPACT_EQ_DIR)/pins/netlist.v $(COMPACT_EQ_DIR)/pins/in/netlist.v \
	    $(COMPACT_EQ_MACRO_CLOCKS) $(COMPACT_EQ_MACROS)
	$(call compact_eq_run,$(COMPACT_EQ_DIR)/pins,tools/eqcheck/job.yaml)

# Each macro clock gate open in every access of ECO C
# ECO C's RTL gets a gate at each macro clock pin whose enable is 1 in an access and x otherwise, and the
# job lets an x of the reference take any value, so the netlist's gates must pass at least those edges.
compact-equivalence-gates: $(COMPACT_EQ_NETLIST) $(COMPACT_EQ_ECO_C_SOURCE)/.patched
	test -n "$(realpath build)"
	rm -rf $(COMPACT_EQ_DIR)/gates
	mkdir -p $(COMPACT_EQ_DIR)/gates/in
	tclsh tools/eqcheck/access_gates.tcl $(COMPACT_EQ_DIR)/gates/rtl $(call compact_eq_files,$(COMPACT_EQ_ECO_C_SOURCE))
	$(call compact_eq_inputs,$(COMPACT_EQ_DIR)/gates,$(addprefix $(COMPACT_EQ_DIR)/gates/rtl/,$(notdir $(call compact_eq_files,$(COMPACT_EQ_ECO_C_SOURCE)))))
	mv $(COMPACT_EQ_DIR)/gates/netlist.v $(COMPACT_EQ_DIR)/gates/in/netlist.v
	$(call compact_eq_run,$(COMPACT_EQ_DIR)/gates,tools/eqcheck/gates_job.yaml)

# Netlist against its own RTL, by the base's target and job
compact-netlist-equivalence: $(COMPACT_EQ_SOURCE)/.patched
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(COMPACT_EQ_NETLIST) EQ_STAGES=$(COMPACT_EQ_STAGES) \
	    EQ_FILES="$(call compact_eq_files,$(COMPACT_EQ_SOURCE))" EQ_DIR=$(COMPACT_EQ_DIR)/netlist
