# Survivors 2, 9 and 96 of the derivative's second mutation draw, each proved
# equivalent to the RTL at the ports of the units that carry it. The visible
# tasks must fail, and sby fails the run if any task ends otherwise or
# undecided.
C4_MUTANT_PREFIX ?= $(BUILD)/c4_mutants/c4_mutants

.PHONY: c4-mutant-proof
c4-mutant-proof: $(C4)/design.json
	@test "$(C4)" = build/c4 || { echo "tests/c4_mutants/c4_mutants.sby reads the sources under build/c4/"; exit 1; }
	sby -f -j $(THREADS) --prefix $(C4_MUTANT_PREFIX) tests/c4_mutants/c4_mutants.sby
