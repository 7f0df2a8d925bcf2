# Mutants of release 3.1's walker, issue unit and control unit, and the
# proofs of the survivors that change nothing at the ports of their unit.
# The visible tasks must fail, and sby fails the run if any task ends
# otherwise or undecided. MUTANT_SOURCES may name another copy of the patched
# sources, with its design.json beside it, and C4LP_MUTANTS a folder of its
# own for that copy.
C4LP_MUTANTS ?= $(C4LP)/mutants
MUTANT_SOURCES ?= $(C4LP_SOURCES)
MUTANT_UNITS ?= walker,issue,control
C4LP_MUTANT_SBY ?= tests/c4lp_mutants/c4lp_mutants.sby
C4LP_MUTANT_PREFIX ?= $(C4LP_MUTANTS)/proof/c4lp_mutants
C4LP_MUTANT_TASKS ?=

# The proof file names the sources under build/c4lp, so a copy of it names
# those in use. A task whose mutant was not placed would prove the unit
# against itself, so each must log exactly one. The proof of mutant 113
# leaves the busy port out, which holds only while lahore_sce declares busy
# and connects it to the control unit and nothing else.
.PHONY: c4lp-mutant-proof c4lp-mutant-proof-bad c4lp-mutants
c4lp-mutant-proof: $(dir $(MUTANT_SOURCES))design.json
	@mkdir -p $(dir $(C4LP_MUTANT_PREFIX))
	@test "$$(grep -w busy $(MUTANT_SOURCES)/rtl/lahore_sce.sv | tr -s ' ' | sed 's/^ //')" = "$$(printf 'logic busy;\n.busy (busy),')" \
	  || { echo "$(MUTANT_SOURCES)/rtl/lahore_sce.sv uses busy beyond the control unit's port"; exit 1; }
	sed 's#build/c4lp/src/#$(MUTANT_SOURCES)/#g' $(C4LP_MUTANT_SBY) > $(C4LP_MUTANT_PREFIX).sby
	@grep -q '$(MUTANT_SOURCES)/rtl/' $(C4LP_MUTANT_PREFIX).sby || { echo "$(C4LP_MUTANT_PREFIX).sby names no source"; exit 1; }
	sby -f -j $(THREADS) --prefix $(C4LP_MUTANT_PREFIX) $(C4LP_MUTANT_PREFIX).sby $(C4LP_MUTANT_TASKS)
	@tasks="$(C4LP_MUTANT_TASKS)"; \
	test -n "$$tasks" || tasks=$$(awk '/^\[/ {on = ($$0 == "[tasks]"); next} on && NF && !/^#/ {print $$1}' $(C4LP_MUTANT_PREFIX).sby); \
	test -n "$$tasks" || { echo "c4lp-mutant-proof: $(C4LP_MUTANT_SBY) has no task"; exit 1; }; \
	for task in $$tasks; do \
	  placed=$$(grep -c '^Add .* at lahore_[a-z]*_mutant\.' $(C4LP_MUTANT_PREFIX)_$$task/model/design.log); \
	  if [ "$$placed" != 1 ]; then echo "c4lp-mutant-proof: task $$task placed $${placed:-no} mutants, expected 1"; exit 1; fi; \
	done; \
	echo "c4lp-mutant-proof: $$(echo $$tasks | wc -w) tasks ended as expected, each on one mutant"

# Mutants 41 and 127 turned into the walk gate and the HITS gate stuck at 0,
# which the proof must fail. The tasks' status shows that the proofs failed,
# and not their setup. Then a copy of the sources whose lahore_sce reads
# busy, which the proof must refuse before mutant 113.
C4LP_MUTANT_BAD := $(C4LP_MUTANTS)/proof_bad

c4lp-mutant-proof-bad: $(dir $(MUTANT_SOURCES))design.json
	rm -rf $(C4LP_MUTANT_BAD)
	mkdir -p $(C4LP_MUTANT_BAD)
	sed -e 's/^mutant41: mutate -mode const1 /mutant41: mutate -mode const0 /' \
	  -e 's/^mutant127: mutate -mode const1 /mutant127: mutate -mode const0 /' $(C4LP_MUTANT_SBY) > $(C4LP_MUTANT_BAD)/stuck.sby
	@test $$(grep -c '^mutant41: mutate -mode const0 \|^mutant127: mutate -mode const0 ' $(C4LP_MUTANT_BAD)/stuck.sby) -eq 2 \
	  || { echo "mutants 41 and 127 were not both changed"; exit 1; }
	@if $(MAKE) --no-print-directory c4lp-mutant-proof C4LP_MUTANT_SBY=$(C4LP_MUTANT_BAD)/stuck.sby \
	  C4LP_MUTANT_PREFIX=$(C4LP_MUTANT_BAD)/c4lp_mutants C4LP_MUTANT_TASKS="mutant41 mutant127"; then \
	  echo "c4lp-mutant-proof passed with the walk gate and the HITS gate stuck at 0"; exit 1; \
	fi; \
	for task in mutant41 mutant127; do \
	  grep -q '^FAIL' $(C4LP_MUTANT_BAD)/c4lp_mutants_$$task/status 2>/dev/null \
	    || { echo "c4lp-mutant-proof stopped before the proof of $$task ended"; exit 1; }; \
	done; \
	echo "c4lp-mutant-proof fails with the walk gate and the HITS gate stuck at 0, as it must"
	mkdir -p $(C4LP_MUTANT_BAD)/src
	cp -r $(MUTANT_SOURCES)/rtl $(C4LP_MUTANT_BAD)/src/rtl
	cp $(dir $(MUTANT_SOURCES))design.json $(C4LP_MUTANT_BAD)/design.json
	sed -i 's/^endmodule/  logic busy_seen;\n  assign busy_seen = busy;\nendmodule/' $(C4LP_MUTANT_BAD)/src/rtl/lahore_sce.sv
	@if $(MAKE) --no-print-directory c4lp-mutant-proof MUTANT_SOURCES=$(C4LP_MUTANT_BAD)/src \
	  C4LP_MUTANT_PREFIX=$(C4LP_MUTANT_BAD)/busy/c4lp_mutants C4LP_MUTANT_TASKS=mutant113 > $(C4LP_MUTANT_BAD)/busy.log 2>&1; then \
	  echo "c4lp-mutant-proof passed with busy read in lahore_sce"; exit 1; \
	elif ! grep -q 'uses busy beyond the control unit' $(C4LP_MUTANT_BAD)/busy.log; then \
	  echo "c4lp-mutant-proof failed with busy read in lahore_sce, but not on its check of busy"; exit 1; \
	else \
	  echo "c4lp-mutant-proof refuses a lahore_sce that reads busy, as it must"; \
	fi

# The draw, a bench build and the twelve runs for each mutant, the core reset
# run on the case reset_block for the survivors unless it is one of the
# twelve, and the table in $(C4LP_MUTANTS)/mutants.txt. About 35 min at four
# jobs for the three units.
c4lp-mutants: c4lp-mutant-proof
	python3 tests/c4lp_mutants/draw.py --jobs $(THREADS) --sources $(MUTANT_SOURCES) --out $(C4LP_MUTANTS) \
	  --units $(MUTANT_UNITS) --extra "+test=core_reset +seed=3 +cases=reset_block"
