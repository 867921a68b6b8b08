# Formal proofs of the saturation bound and the weighted product's formula, included by the Makefile
# Each line of FORMAL_TASKS is a proof and task. A task passes when SymbiYosys returns 0, which for the failing
# variants means the counterexample was found. A time-out, error or undecided run fails the target.

FORMAL_DIR ?= build/formal
FORMAL_JOBS ?= 2

FORMAL_TASKS := \
	weighted_product:prove weighted_product:strict weighted_product:exact \
	saturating_adder:prove saturating_adder:limit \
	upward_lane:prove upward_lane:cover upward_lane:bound upward_lane:first_node \
	downward_lane:prove downward_lane:cover downward_lane:no_root downward_lane:first_node

# Runs the proof tasks given as its argument, one after another
define formal_run
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	for item in $(1); do \
	    proof=$${item%%:*}; \
	    task=$${item##*:}; \
	    work=$(abspath $(FORMAL_DIR))/$$proof; \
	    rm -rf $${work}_$$task; \
	    start=$$(date +%s); \
	    ( cd tests/formal && sby -f -j $(FORMAL_JOBS) --prefix $$work $$proof.sby $$task ) > $(FORMAL_DIR)/$${proof}_$$task.log 2>&1; \
	    result=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    status=$$(cut -d' ' -f1 $${work}_$$task/status 2>/dev/null || echo NONE); \
	    if [ $$result -eq 0 ]; then \
	        printf 'pass  %-18s %-11s %-5s %4d s\n' $$proof $$task $$status $$seconds; \
	    else \
	        printf 'FAIL  %-18s %-11s %-5s %4d s  (see %s)\n' $$proof $$task $$status $$seconds $(FORMAL_DIR)/$${proof}_$$task.log; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

.PHONY: formal formal-exact

formal:
	$(call formal_run,$(FORMAL_TASKS))

# The weighted product's exact formula alone
formal-exact:
	$(call formal_run,weighted_product:exact)
