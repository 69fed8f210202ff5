# MUTANT PROOFS AND COUNTER BOUNDS
# make formal proves the listed mutants equivalent at the block's outputs and the counter bounds;
# make formal-bad runs the bad inputs, each of which must give a counterexample.
# FORMAL_ONLY takes check names or patterns (bound_*); the bounds targets set it to the bounds.
FORMAL_WORK ?= build/formal
FORMAL_CASES = formal/proofs.toml
FORMAL_ONLY ?=

.PHONY: formal formal-bad formal-bounds formal-bounds-bad

formal:
	python3 formal/prove.py --cases $(FORMAL_CASES) --work $(FORMAL_WORK) $(foreach name,$(FORMAL_ONLY),'$(name)')

formal-bad:
	python3 formal/prove.py --cases $(FORMAL_CASES) --work $(FORMAL_WORK)/bad --bad $(foreach name,$(FORMAL_ONLY),'$(name)')

formal-bounds:
	$(MAKE) formal FORMAL_ONLY='bound_*'

formal-bounds-bad:
	$(MAKE) formal-bad FORMAL_ONLY='bound_*'
