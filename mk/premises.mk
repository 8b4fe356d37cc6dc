# Premises of the band read reuse, checked by assertions bound to every bank

# The level's own testbench runs with checkers/reuse_premises.sv in its
# compile list (checkers/run_premises.sh). A run fails when an assertion
# fails, when the checker reports no run or a bank count other than the
# level's, or when its read clock pulses differ from the bench's count.
PREMISES_ROOT := $(BUILD)/premises
PREMISES_FILES := checkers/reuse_premises.sv checkers/run_premises.sh lowpower/run_bench.sh
PREMISES_FAULTS := $(sort $(wildcard checkers/faults/*.patch))

# Release 1.4's cases: the level's own bench cases, and the streams of
# release 1.1's cases at half-range 2
H2_PREMISES_CASES ?= derivative/own_cases
H2_PREMISES_RELEASE_CASES ?= $(H2_CASES)

.PHONY: lp-premises h2-premises lp-premises-survivors premises-broken

lp-premises: $(LP_DESIGN) $(PREMISES_FILES)
	@echo "== reuse premises on release 1.3"
	@PREMISES_SRC=$(LP_SRC) PREMISES_BUILD=$(PREMISES_ROOT)/lp PREMISES_BANKS=8 PREMISES_RANGE=3 \
	  PREMISES_CASES=lowpower/cases bash checkers/run_premises.sh

h2-premises: $(H2_STAMPS)/copy $(PREMISES_FILES)
	@echo "== reuse premises on release 1.4"
	@for folder in $(H2_PREMISES_CASES) $(H2_PREMISES_RELEASE_CASES); do \
	  [ -d $$folder ] || { echo "no case folder $$folder: release 1.4's cases at half-range 2 are not made yet"; exit 1; }; \
	done
	@PREMISES_SRC=$(H2_SRC) PREMISES_BUILD=$(PREMISES_ROOT)/h2 PREMISES_BANKS=6 PREMISES_RANGE=2 \
	  PREMISES_CASES=$(H2_PREMISES_CASES) PREMISES_RELEASE_CASES=$(H2_PREMISES_RELEASE_CASES) \
	  bash checkers/run_premises.sh

# Every listed survivor of the reuse mutants must keep the premises that
# its reason rests on
lp-premises-survivors: $(LP_DESIGN) $(PREMISES_FILES) $(LP_SURVIVORS)
	@echo "== reuse premises on the surviving reuse mutants of release 1.3"
	@names=$$(awk 'NF {print $$1}' $(LP_SURVIVORS)); \
	[ -n "$$names" ] || { echo "no survivor listed in $(LP_SURVIVORS)"; exit 1; }; \
	failed=0; \
	for name in $$names; do \
	  mutant=lowpower/mutants/$$name.patch; \
	  if [ ! -f $$mutant ]; then echo "no mutant $$mutant"; failed=$$((failed + 1)); continue; fi; \
	  PREMISES_SRC=$(LP_SRC) PREMISES_BUILD=$(PREMISES_ROOT)/survivors/$$name PREMISES_PATCH=$$mutant \
	    bash checkers/run_premises.sh > $(PREMISES_ROOT)/survivors_$$name.log 2>&1; \
	  status=$$?; \
	  grep -e '^applied' -e '^[a-z_]* *[0-9]* evaluated' -e '^PREMISES' $(PREMISES_ROOT)/survivors_$$name.log; \
	  [ $$status -eq 0 ] || { echo "the premises fail on $$name, see $(PREMISES_ROOT)/survivors_$$name.log"; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ]

# Each fault must make the assertion that its patch names fail, the runs
# must fail without the checker, and with a bank count other than the level's;
# release 1.4's RTL without its band count fix (derivative/04-rtl-band-count.patch
# in reverse) must fail bank_select_in_range
premises-broken: $(LP_DESIGN) $(H2_STAMPS)/copy $(PREMISES_FILES) $(PREMISES_FAULTS) derivative/04-rtl-band-count.patch
	@echo "== premise checker on broken inputs, each of which must fail"
	@mkdir -p $(PREMISES_ROOT)/broken
	@[ -n "$(PREMISES_FAULTS)" ] || { echo "no fault in checkers/faults"; exit 1; }; \
	wrong=0; \
	for fault in $(PREMISES_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  expect=$$(sed -n 's/^Expect: //p' $$fault); \
	  log=$(PREMISES_ROOT)/broken/$$name.log; \
	  PREMISES_SRC=$(LP_SRC) PREMISES_BUILD=$(PREMISES_ROOT)/broken/$$name PREMISES_PATCH=$$fault PREMISES_EXPECT=$$expect \
	    bash checkers/run_premises.sh > $$log 2>&1; \
	  status=$$?; \
	  grep -e '^[a-z_]* *[0-9]* evaluated' -e '^CHECKER' $$log | sed "s/^/$$name: /"; \
	  if [ -z "$$expect" ]; then echo "WRONG   $$name names no assertion"; wrong=$$((wrong + 1)); \
	  elif [ $$status -ne 0 ]; then echo "WRONG   $$name: $$expect did not fail, see $$log"; wrong=$$((wrong + 1)); \
	  else echo "caught  $$name by $$expect"; fi; \
	done; \
	log=$(PREMISES_ROOT)/broken/unbound.log; \
	PREMISES_SRC=$(LP_SRC) PREMISES_BUILD=$(PREMISES_ROOT)/broken/unbound PREMISES_CHECKER= BENCH_RUNS="+test=write_before_read" \
	  bash checkers/run_premises.sh > $$log 2>&1; \
	if [ $$? -ne 0 ] && grep -q 'no checker report' $$log; then echo "caught  a run without the checker: $$(grep -m1 PROBLEM $$log)"; \
	else echo "WRONG   a run without the checker was not failed, see $$log"; wrong=$$((wrong + 1)); fi; \
	log=$(PREMISES_ROOT)/broken/bank_count.log; \
	PREMISES_SRC=$(LP_SRC) PREMISES_BUILD=$(PREMISES_ROOT)/broken/bank_count PREMISES_BANKS=6 BENCH_RUNS="+test=write_before_read" \
	  bash checkers/run_premises.sh > $$log 2>&1; \
	if [ $$? -ne 0 ] && grep -q 'the level has 6' $$log; then echo "caught  a bank count of 6 on release 1.3: $$(grep -m1 PROBLEM $$log)"; \
	else echo "WRONG   a bank count of 6 on release 1.3 was not failed, see $$log"; wrong=$$((wrong + 1)); fi; \
	log=$(PREMISES_ROOT)/broken/h2_unfixed.log; \
	PREMISES_SRC=$(H2_SRC) PREMISES_BUILD=$(PREMISES_ROOT)/broken/h2_unfixed PREMISES_BANKS=6 PREMISES_RANGE=2 \
	  PREMISES_CASES=$(H2_PREMISES_CASES) PREMISES_RELEASE_CASES=$(H2_PREMISES_RELEASE_CASES) \
	  PREMISES_PATCH=derivative/04-rtl-band-count.patch PREMISES_PATCH_REVERSE=1 PREMISES_EXPECT=bank_select_in_range \
	  bash checkers/run_premises.sh > $$log 2>&1; \
	status=$$?; \
	grep -e '^bank_select_in_range *[0-9]* evaluated' -e '^CHECKER' $$log | sed "s/^/h2_unfixed: /"; \
	if [ $$status -eq 0 ]; then echo "caught  release 1.4 without its band count fix by bank_select_in_range"; \
	else echo "WRONG   release 1.4 without its band count fix: bank_select_in_range did not fail, see $$log"; wrong=$$((wrong + 1)); fi; \
	[ $$wrong -eq 0 ]

# Half-range 4 (ten banks), which the architecture accepts and no release
# builds: release 1.3's RTL with the half-range set to 4 must keep
# bank_select_in_range with the band count fix of release 1.4
# (derivative/04-rtl-band-count.patch) and must fail it without, on the
# level's bench with its cases made at half-range 4
H4_SELECT_ROOT := $(PREMISES_ROOT)/h4
H4_SELECT_RUNS := +test=workload +case=h4_workload;+test=slot_rewrite +case=h4_slot_rewrite
H4_SELECT_ARGS = PREMISES_SRC=$(LP_SRC) PREMISES_RTL=$(H4_SELECT_ROOT)/src/rtl PREMISES_BANKS=10 \
  PREMISES_RANGE=4 BENCH_RUNS="$(H4_SELECT_RUNS)"

.PHONY: h4-bank-select
h4-bank-select: $(LP_DESIGN) $(PREMISES_FILES) derivative/04-rtl-band-count.patch
	@echo "== bank select at half-range 4, with and without the band count fix"
	@rm -rf $(H4_SELECT_ROOT)
	@mkdir -p $(H4_SELECT_ROOT)/src/rtl
	@cp $(LP_SRC)/rtl/*.sv $(H4_SELECT_ROOT)/src/rtl/
	@sed -i 's/parameter int SEARCH_HALF_RANGE = [0-9]*;/parameter int SEARCH_HALF_RANGE = 4;/' \
	  $(H4_SELECT_ROOT)/src/rtl/rhe_pkg.sv
	@grep -q 'parameter int SEARCH_HALF_RANGE = 4;' $(H4_SELECT_ROOT)/src/rtl/rhe_pkg.sv \
	  || { echo "could not set half-range 4 in the package copy"; exit 1; }
	@$(H4_SELECT_ARGS) PREMISES_BUILD=$(H4_SELECT_ROOT)/fixed PREMISES_PATCH=derivative/04-rtl-band-count.patch \
	  bash checkers/run_premises.sh > $(H4_SELECT_ROOT)/fixed.log 2>&1; \
	status=$$?; \
	grep -e '^applied' -e '^bank_select_in_range *[0-9]* evaluated' -e '^PREMISES' $(H4_SELECT_ROOT)/fixed.log; \
	grep -h '^premises select' $(H4_SELECT_ROOT)/fixed/report/*.txt; \
	[ $$status -eq 0 ] || { echo "the fixed RTL at half-range 4 failed, see $(H4_SELECT_ROOT)/fixed.log"; exit 1; }
	@$(H4_SELECT_ARGS) PREMISES_BUILD=$(H4_SELECT_ROOT)/unfixed PREMISES_EXPECT=bank_select_in_range \
	  bash checkers/run_premises.sh > $(H4_SELECT_ROOT)/unfixed.log 2>&1; \
	status=$$?; \
	grep -e '^test=.*bank_select_in_range failed' -e '^bank_select_in_range *[0-9]* evaluated' -e '^CHECKER' \
	  $(H4_SELECT_ROOT)/unfixed.log | cut -c1-120; \
	[ $$status -eq 0 ] || { echo "without the fix, bank_select_in_range did not fail at half-range 4"; exit 1; }
	@echo "Half-range 4 needs the band count fix: it holds the bank select with the fix and fails without"
