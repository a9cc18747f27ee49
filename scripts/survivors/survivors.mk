# SURVIVING MUTANTS
# Equivalence proofs of mutants 90 and 103, which no bench run can catch, and a search that must find each
# one's detectable variant. SURVIVOR_VARIANT=detectable puts the detectable variants through the proof
# instead, and the target then fails.
SURVIVOR_BUILD := build/survivors
SURVIVOR_VARIANT ?= mutant

.PHONY: survivor-proofs
survivor-proofs:
	@mkdir -p $(SURVIVOR_BUILD)
	python3 scripts/survivors/survivors.py --out $(SURVIVOR_BUILD) --variant $(SURVIVOR_VARIANT) 2>&1 \
	  | tee $(SURVIVOR_BUILD)/survivors_$(SURVIVOR_VARIANT).log; \
	  test $${PIPESTATUS[0]} -eq 0
