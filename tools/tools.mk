# Synthesis (gatesyn) and equivalence check (eqcheck), included by the Makefile

SYN_TOP ?= tree_aggregator
SYN_DIR ?= build/syn
SYN_SDC ?= constraints/tree_aggregator_func.sdc
SYN_THREADS ?= 8
SYN_EFFORT ?= medium
SYN_CPUS ?= 0-7
DESIGN_JSON ?= design.json

# RTL sources
# The design description lists them in compile order; before it exists, every file of rtl/ is read.
SYN_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(sort $(wildcard rtl/*.sv)))

# Slow-corner libraries
# Cells first, since the first file sets the units; the macros' typical views last.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYN_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYN_LIBS += $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64,\
    $(ASAP7_LIB_DIR)/$(macro).lib)

# Synthesis
# Threads are pinned to SYN_CPUS. A failed run leaves no netlist, so make stops there.
define run_synthesis
	mkdir -p $(2)
	SYN_TOP=$(SYN_TOP) SYN_OUT=$(2) SYN_SDC=$(SYN_SDC) SYN_THREADS=$(SYN_THREADS) SYN_EFFORT=$(SYN_EFFORT) \
	    SYN_LIBS="$(SYN_LIBS)" SYN_FILES="$(1)" \
	    taskset -c $(SYN_CPUS) gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 \
	    || { tail -n 40 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(2)/synth.log
endef

.PHONY: synth synth-stub slvt-share equivalence

synth: $(SYN_DIR)/$(SYN_TOP).v

$(SYN_DIR)/$(SYN_TOP).v: $(SYN_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	$(call run_synthesis,$(SYN_FILES),$(SYN_DIR))

# Stand-in top in build/syn/stub, for layout trials before the RTL is complete
SYN_STUB_FILES = $(wildcard $(SYN_DIR)/stub/*.sv) $(wildcard rtl/*_memory.sv)

synth-stub:
	$(call run_synthesis,$(SYN_STUB_FILES),$(SYN_DIR)/stub)

slvt-share: $(SYN_DIR)/$(SYN_TOP).v
	tclsh scripts/slvt_share.tcl $<

# Equivalence check
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder
# behind build/ with its inputs one level down. The scan outputs are taken off both sides, since scan
# insertion rewires them, and the shift enable is held low.
EQ_NETLIST ?= $(SYN_DIR)/$(SYN_TOP).v
EQ_STAGES ?= $(SYN_DIR)/stages
EQ_FILES ?= $(SYN_FILES)
EQ_DIR = $(realpath build)/syn/eqcheck
EQ_BUDGET_S ?= 3600
comma := ,
space := $(subst ,, )

equivalence: $(EQ_NETLIST)
	test -n "$(realpath build)" && test -d $(EQ_STAGES)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	taskset -c $(SYN_CPUS) gatesyn ref --top $(SYN_TOP) $(addprefix --lib ,$(SYN_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(EQ_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	    || { tail -n 40 $(EQ_DIR)/reference.log; exit 1; }
	tclsh tools/eqcheck/drop_scan_out.tcl $(SYN_TOP) $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(SYN_TOP)|g' -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(SYN_LIBS)))'|" \
	    -e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(SYN_THREADS)|' tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && taskset -c $(SYN_CPUS) eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -n 20 eqcheck.log; echo "eqcheck exit $$status"; exit $$status
