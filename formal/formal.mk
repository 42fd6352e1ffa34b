# Formal proofs of the counter reads and the table write path

FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FORMAL_BUILD ?= $(FORMAL_ROOT)/build/formal
SBY ?= sby

# job/task, each run in a work folder of its own
FORMAL_RUNS = counters/read counters/read_lane3 counters/read_cover \
              counters/step_lane0 counters/step_lane1 counters/step_lane2 counters/step_lane3 counters/step_cover \
              trunk/prove trunk/cover
FORMAL_TARGETS = $(addprefix formal-,$(subst /,-,$(FORMAL_RUNS)))

.PHONY: formal formal-mutants $(FORMAL_TARGETS)

formal: $(FORMAL_TARGETS)

# A run passes only when SBY exits 0 and its status file says PASS. A failed, undecided or
# timed-out proof, or one that did not start, fails the target.
define formal_run
formal-$(1)-$(2):
	@mkdir -p $(FORMAL_BUILD)
	cd $(FORMAL_ROOT) && $(SBY) -f -d $(FORMAL_BUILD)/$(1)_$(2) formal/$(1).sby $(2) \
	  > $(FORMAL_BUILD)/$(1)_$(2).log 2>&1 || { tail -n 20 $(FORMAL_BUILD)/$(1)_$(2).log; exit 1; }
	@grep -q '^PASS' $(FORMAL_BUILD)/$(1)_$(2)/status \
	  || { echo "FORMAL FAIL: $(1) $(2)"; exit 1; }
	@grep 'summary: Elapsed clock time' $(FORMAL_BUILD)/$(1)_$(2).log | sed 's/^.*\] //'
	@echo "FORMAL PASS: $(1) $(2)"
endef

$(foreach run,$(FORMAL_RUNS),$(eval $(call formal_run,$(word 1,$(subst /, ,$(run))),$(word 2,$(subst /, ,$(run))))))

# Each proof must fail on a broken copy of the RTL: the fold with its ripple tied low, a byte that
# never sets its carry, and a bridge that loads its command registers again one edge after the
# start. Every copy is checked to differ from the RTL, so an edit that no longer applies fails too.
MUTANTS = $(FORMAL_BUILD)/mutants

formal-mutants:
	rm -rf $(MUTANTS)
	for name in fold carry bridge; do mkdir -p $(MUTANTS)/$$name && cp -r $(FORMAL_ROOT)/rtl $(FORMAL_ROOT)/formal $(MUTANTS)/$$name/; done
	sed -i 's/ripple_in = fold_ripple & (beat_index != 2.d0);/ripple_in = 1'\''b0;/' $(MUTANTS)/fold/rtl/mfib_stats.v
	! cmp -s $(FORMAL_ROOT)/rtl/mfib_stats.v $(MUTANTS)/fold/rtl/mfib_stats.v
	sed -i 's/carry\[byte_index\] <= carry_in\[byte_index\] & .*;/carry[byte_index] <= 1'\''b0;/' \
	  $(MUTANTS)/carry/rtl/mfib_counters.v
	! cmp -s $(FORMAL_ROOT)/rtl/mfib_counters.v $(MUTANTS)/carry/rtl/mfib_counters.v
	sed -i 's/^        if (start) begin$$/        if (start | command_valid) begin/' $(MUTANTS)/bridge/rtl/mfib_bridge.v
	! cmp -s $(FORMAL_ROOT)/rtl/mfib_bridge.v $(MUTANTS)/bridge/rtl/mfib_bridge.v
	cd $(MUTANTS)/fold && $(SBY) -f -d work formal/counters.sby read > run.log 2>&1; \
	  grep -q '^FAIL' work/status || { echo "FORMAL FAIL: fold mutant not caught"; exit 1; }
	cd $(MUTANTS)/carry && $(SBY) -f -d work formal/counters.sby step_lane0 > run.log 2>&1; \
	  grep -q '^FAIL' work/status || { echo "FORMAL FAIL: carry mutant not caught"; exit 1; }
	cd $(MUTANTS)/bridge && $(SBY) -f -d work formal/trunk.sby prove > run.log 2>&1; \
	  grep -q '^FAIL' work/status || { echo "FORMAL FAIL: bridge mutant not caught"; exit 1; }
	@grep -H 'failed assertion' $(MUTANTS)/*/run.log | sed 's/SBY.*summary: *//'
	@echo "FORMAL PASS: every mutant fails"
