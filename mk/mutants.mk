# Equivalence of the surviving mutants with their units, in both releases

include tools/mutants.mk

MUTANTS_EQUIV := $(BUILD)/mutants_equiv
PROVE_SURVIVORS = MUTANT_EQUIV="$(UNIT_EQUIV)" tests/mutants/prove_survivors.sh

.PHONY: mutant-equiv mutant-equiv-broken

# Release 1.1's RTL, which the grade runs too, leaves mutant 93 open
mutant-equiv: $(ECO_DESIGN)
	@echo "== mutant equivalence, release 1.0"
	@$(PROVE_SURVIVORS) --rtl rtl --work $(MUTANTS_EQUIV)/release_1_0
	@echo "== mutant equivalence, release 1.1 and the grade"
	@$(PROVE_SURVIVORS) --rtl $(ECO_SRC)/rtl --work $(MUTANTS_EQUIV)/release_1_1 \
	  --list tests/mutants/mutants_release_1_1.txt

# The same check must find every mutant that changes the outputs
mutant-equiv-broken: $(ECO_DESIGN)
	@echo "== mutant equivalence on mutants that change the outputs"
	@$(PROVE_SURVIVORS) --must-fail --rtl rtl --work $(MUTANTS_EQUIV)/release_1_0
	@$(PROVE_SURVIVORS) --must-fail --rtl $(ECO_SRC)/rtl --work $(MUTANTS_EQUIV)/release_1_1 \
	  --list tests/mutants/mutants_release_1_1.txt
