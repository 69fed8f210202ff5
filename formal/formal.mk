# MUTANT PROOFS
# make formal proves the listed mutants equivalent at the block's outputs;
# make formal-bad runs the bad inputs, each of which must give a counterexample.
FORMAL_WORK ?= build/formal
FORMAL_CASES = formal/proofs.toml

.PHONY: formal formal-bad

formal:
	python3 formal/prove.py --cases $(FORMAL_CASES) --work $(FORMAL_WORK)

formal-bad:
	python3 formal/prove.py --cases $(FORMAL_CASES) --work $(FORMAL_WORK)/bad --bad
