# Survivors 2, 9 and 96 of the derivative's second mutation draw, each proved
# equivalent to the RTL at the ports of the units that carry it. The visible
# tasks must fail, and sby fails the run if any task ends otherwise or
# undecided.
C4_MUTANT_PREFIX ?= $(BUILD)/c4_mutants/c4_mutants

# The proof file names the sources under build/c4, so a copy of it names
# those of the build folder in use.
.PHONY: c4-mutant-proof
c4-mutant-proof: $(C4)/design.json
	@mkdir -p $(dir $(C4_MUTANT_PREFIX))
	sed 's#build/c4/src/#$(C4_SOURCES)/#g' tests/c4_mutants/c4_mutants.sby > $(C4_MUTANT_PREFIX).sby
	@grep -q '$(C4_SOURCES)/rtl/' $(C4_MUTANT_PREFIX).sby || { echo "$(C4_MUTANT_PREFIX).sby names no source"; exit 1; }
	sby -f -j $(THREADS) --prefix $(C4_MUTANT_PREFIX) $(C4_MUTANT_PREFIX).sby
