# Release 3.1 against release 3.0 at the macro's ports
# Every run of either release's bench (release 3.1 gives one run another
# case) is simulated on both RTLs with a wrapper that writes each change of a
# port of lahore_sce, and the two traces of a run must be the same line for
# line. TRACE_SOURCES names another copy of release 3.1, as
# c4lp-trace-check-bad does, and TRACE_DIR its folder.
TRACE_SOURCES ?= $(C4LP_SOURCES)
TRACE_DIR ?= $(C4LP)/trace

# Bench and wrapper on one copy of the sources, into one build folder
define trace_build
	verilator --binary --timing -O1 -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module port_trace_tb \
	  -Mdir $(2) -I$(1)/tb $(1)/tb/lahore_sce_tb_pkg.sv tests/reset/kit_cells.v \
	  tests/scan/clock_gate.v $(addprefix $(1)/,$(RTL_FILES)) $(wildcard $(1)/tb/macros/*.v) \
	  $(1)/tb/lahore_sce_tb.sv tests/trace/port_trace_tb.sv > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# A field of the design description's bench, one value a line
bench_field = python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; \
  print(*(value if isinstance(value, list) else [value]), sep="\n")' $(1) $(2)

# Ports named in the macro's header, one a line
trace_ports = sed -n '/^module lahore_sce /,/^);/s/^ *\(input\|output\|inout\) .*[] ]\([A-Za-z_][A-Za-z_0-9]*\) *,\{0,1\} *$$/\2/p' $(1) | sort

.PHONY: c4lp-trace-check c4lp-trace-check-bad
c4lp-trace-check: $(C4)/design.json $(C4LP)/design.json
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)/runs
	$(call trace_build,$(C4_SOURCES),$(TRACE_DIR)/r30)
	$(call trace_build,$(TRACE_SOURCES),$(TRACE_DIR)/r31)

	$(call bench_field,$(C4)/design.json,plusargs) > $(TRACE_DIR)/runs_r30.txt
	$(call bench_field,$(C4LP)/design.json,plusargs) > $(TRACE_DIR)/runs_r31.txt
	awk '!seen[$$0]++' $(TRACE_DIR)/runs_r30.txt $(TRACE_DIR)/runs_r31.txt > $(TRACE_DIR)/runs.txt
	@test -s $(TRACE_DIR)/runs.txt || { echo "c4lp-trace-check: no bench runs listed"; exit 1; }
	$(call bench_field,$(C4LP)/design.json,seconds) > $(TRACE_DIR)/seconds.txt
	@grep -qx '[1-9][0-9]*' $(TRACE_DIR)/seconds.txt || { echo "c4lp-trace-check: no time limit for a bench run"; exit 1; }

	$(call trace_ports,$(C4_SOURCES)/rtl/lahore_sce.sv) > $(TRACE_DIR)/ports_r30.txt
	$(call trace_ports,$(TRACE_SOURCES)/rtl/lahore_sce.sv) > $(TRACE_DIR)/ports_r31.txt
	@cmp -s $(TRACE_DIR)/ports_r30.txt $(TRACE_DIR)/ports_r31.txt || { echo "c4lp-trace-check: the two releases have different ports"; exit 1; }
	@test -s $(TRACE_DIR)/ports_r31.txt || { echo "c4lp-trace-check: no ports found in lahore_sce.sv"; exit 1; }

# Every run on both releases, four at a time. A run's status is kept, and
# judged below with its log and its trace.
	awk '{ print "r30", NR, $$0; print "r31", NR, $$0 }' $(TRACE_DIR)/runs.txt | \
	  xargs -P $(THREADS) -L 1 sh -c 'release=$$1 run=$$2; shift 2; \
	    timeout $$(cat $(TRACE_DIR)/seconds.txt) $(TRACE_DIR)/$$release/Vport_trace_tb "$$@" +period_ns=0.9375 \
	      +trace=$(TRACE_DIR)/runs/$$run.$$release.trace > $(TRACE_DIR)/runs/$$run.$$release.log 2>&1; \
	    echo $$? > $(TRACE_DIR)/runs/$$run.$$release.status' sh

	@status=0; run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); base=$(TRACE_DIR)/runs/$$run; \
	  for release in r30 r31; do \
	    label="release 3.$${release#r3}"; \
	    code=$$(cat $$base.$$release.status 2>/dev/null); \
	    if [ "$$code" != 0 ]; then echo "run $$run $$plusargs: $$label ended with status $${code:-unknown}"; status=1; fi; \
	    grep -q '^BENCH PASS' $$base.$$release.log || { echo "run $$run $$plusargs: no BENCH PASS from $$label"; status=1; }; \
	    if [ ! -s $$base.$$release.trace ]; then echo "run $$run $$plusargs: empty trace from $$label"; status=1; \
	    elif ! awk '{ print $$2 }' $$base.$$release.trace | sort -u | cmp -s - $(TRACE_DIR)/ports_$$release.txt; then \
	      echo "run $$run $$plusargs: the trace from $$label does not name every port exactly"; status=1; fi; \
	  done; \
	  lines=$$(cat $$base.r30.trace 2>/dev/null | wc -l); \
	  if cmp -s $$base.r30.trace $$base.r31.trace; then \
	    echo "run $$run $$plusargs: $$lines trace lines, equal"; \
	  else \
	    echo "run $$run $$plusargs: $$lines and $$(cat $$base.r31.trace 2>/dev/null | wc -l) trace lines, not equal"; status=1; \
	    awk -v other=$$base.r31.trace '{ if ((getline line < other) <= 0) line = "(end of trace)"; \
	      if ($$0 != line) { print "  first difference, line " NR; print "  release 3.0: " $$0; print "  release 3.1: " line; found = 1; exit } } \
	      END { if (!found) { if ((getline line < other) <= 0) line = "(end of trace)"; \
	        print "  first difference, line " NR + 1; print "  release 3.0: (end of trace)"; print "  release 3.1: " line } }' $$base.r30.trace; \
	  fi; \
	done < $(TRACE_DIR)/runs.txt; \
	if [ $$status = 0 ]; then echo "c4lp-trace-check: $$run runs, the ports of both releases are the same"; \
	else echo "c4lp-trace-check: failed"; fi; \
	exit $$status

# Release 3.1 with irq registered once more on the core clock, which the check
# must fail. The bench samples irq on the register clock and still passes
# every run but the one in test mode, where the register clock is the core
# clock, so the trace comparison alone has to catch the other runs.
c4lp-trace-check-bad: $(C4LP)/design.json
	rm -rf $(C4LP)/trace_bad
	mkdir -p $(C4LP)/trace_bad
	cp -r $(C4LP_SOURCES) $(C4LP)/trace_bad/src
	sed -i -e 's/^\(    \.irq  *\)(irq),$$/\1(irq_early),/' \
	  -e 's/^  lahore_regs #($$/  logic irq_early;\n\n  always_ff @(posedge clk) irq <= irq_early;\n\n&/' \
	  $(C4LP)/trace_bad/src/rtl/lahore_sce.sv
	@grep -q '(irq_early),$$' $(C4LP)/trace_bad/src/rtl/lahore_sce.sv && \
	  grep -q '^  always_ff @(posedge clk) irq <= irq_early;$$' $(C4LP)/trace_bad/src/rtl/lahore_sce.sv || \
	  { echo "irq was not delayed"; exit 1; }
	@if $(MAKE) --no-print-directory c4lp-trace-check TRACE_SOURCES=$(C4LP)/trace_bad/src TRACE_DIR=$(C4LP)/trace_bad/check \
	    > $(C4LP)/trace_bad/check.log 2>&1; then \
	  echo "c4lp-trace-check passed with irq a cycle late"; exit 1; \
	fi; \
	grep '^run \|^  first difference\|^  release 3\.\|^c4lp-trace-check' $(C4LP)/trace_bad/check.log; \
	unseen=$$(awk '/: no BENCH PASS from |: release 3\.[01] ended with status / { bench[$$2] = 1 } \
	  /, not equal$$/ { differ[$$2] = 1 } END { for (run in differ) if (!(run in bench)) count++; print count + 0 }' \
	  $(C4LP)/trace_bad/check.log); \
	if [ "$$unseen" = 0 ]; then echo "c4lp-trace-check failed with irq a cycle late, but only where the bench failed"; exit 1; fi; \
	echo "c4lp-trace-check fails with irq a cycle late, as it must, on $$unseen runs that pass the bench"
