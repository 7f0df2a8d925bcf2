# Four-column derivative: release 1.3's RTL at COLUMNS = 4 on an outline of its own
C4 := $(BUILD)/c4
C4_SOURCES := $(C4)/src
C4_RTL_FILES = $(addprefix $(C4_SOURCES)/,$(RTL_FILES))
C4_PATCHES := $(R13_PATCHES) eco/rtl_c4.patch

# At four columns the lanes seldom get a whole voxel ahead of the array, so
# no run of the bench left the next voxel's hit list filled while the current
# one was read, and a mutant that drops an entry there survived. The tile
# list_overlap reaches that state, and the derivative's corners run takes it
# after the four tiles that the bench runs by default.
C4_CORNERS_CASES := empty,single,corners,full_image,list_overlap

$(C4)/sources.key: FORCE
	$(call key,$(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) design.json $(C4_PATCHES) constraints/c4/func.sdc eco/design_json.py,C4_CORNERS_CASES)

$(C4)/design.json: $(C4)/sources.key
	$(call patch_sources,$(C4_SOURCES),$(C4_PATCHES),--sdc constraints/c4/func.sdc --cases corners $(C4_CORNERS_CASES))

# Accumulator and requantizer gates on a tap of their own at the clock pin
C4_ROOT_GATES := $(foreach bank,0 1,$(foreach step,0 1 2 3,u_array/g_bank[$(bank)].g_step[$(step)].u_gate/u_icg)) \
  $(foreach group,0 1 2 3,$(foreach gate,1 2 3 4 5 6,g_requant[$(group)].u_requant/g_gate[$(gate)].u_gate/u_icg))

# The derivative's outline is release 3.0's, fixed: sized by utilization, the
# loader's weight-tail mend grew it to a die of 34,270 um2, over the 34,126
# um2 of the limits (run 034).
C4_CORE := 205.632 158.220

# The derivative takes release 1.3's closing flow: spare cells, the early
# operand gates, double spacing on the upper clock nets, the input-port hold
# stage, the slew repair and the recovery's input-port floor.
C4_MAKE = $(MAKE) --no-print-directory BUILD=$(C4) COLUMNS=4 RTL_FILES="$(C4_RTL_FILES)" CONSTRAINTS=constraints/c4 \
  CORE_SIZE="$(C4_CORE)" CLOCK_GATES_EARLY="$(R13_EARLY_GATES)" \
  GLOBAL_PLACE_SCRIPT=flow/global_place_spares.tcl GLOBAL_PLACE_FILES=flow/spares.tcl CLOCK_NDR=spacing \
  ECO_ACCESS_ROWS=1 PORT_HOLD_RESETS=1 FINAL_SOURCE=$(C4)/port_setup_2.odb RECOVERY_INPUT_LIMIT=$(R13_INPUT_LIMIT) \
  CLOCK_REGISTER_ROOT=1 PORT_CLOCK_ROUTED=1 SPARE_GRID="6 5" CLOCK_GATES_ROOT="$(C4_ROOT_GATES)" PLACE_REBUFFER=1 SCAN_REORDER=1 \
  SLEW_REPAIR_CORNERS="ss ff"

# The chains as stitched again on the clock tree
C4_SCAN_LIST := $(C4)/scan_chains_tree.txt

.PHONY: c4-sources c4-recovery c4-layout
c4-sources: $(C4)/design.json

# Any target of the closing flow on the derivative, as in make c4-place
c4-%: $(C4)/design.json FORCE
	$(C4_MAKE) $*

c4-recovery: $(C4)/design.json
	$(C4_MAKE) RECOVERY_BASE=$(C4) leakage-recovery

c4-layout: $(C4)/design.json
	$(C4_MAKE) gds

# Sign-off of the derivative, closed and recovered
C4_CHECKS := scan-sim reset-sim insertion clock-report vt-mix utilization spare-report reset-assert-check weight-tail-netlist

.PHONY: signoff-c4-closed signoff-c4-vt signoff-c4
signoff-c4-closed: $(C4)/design.json
	$(C4_MAKE) gds
	@mkdir -p $(C4)/reports
	@: > $(C4)/reports/own_checks.txt
	@$(call own_checks,$(C4)/reports/own_checks.txt,$(C4_CHECKS),$(C4_MAKE) -o $(C4)/final.odb \
	  SCAN_DB=$(C4)/final.odb INSERTION_STAGE=final LAYOUT_DB=$(C4)/final.odb RVT_FLOOR=0 SPARE_DB=$(C4)/final.odb \
	  WEIGHT_TAIL_NETLIST=$(C4)/final.v WEIGHT_TAIL_COLUMNS=4)
	@$(call own_checks,$(C4)/reports/own_checks.txt,gate-enable-check,$(MAKE) --no-print-directory \
	  CONSTRAINTS=constraints/c4 GATE_CHECK_NETLIST="$(C4)/synth.v $(C4)/final.v" GATE_CHECK_REPORTS=$(C4)/reports)
	@$(call own_checks,$(C4)/reports/own_checks.txt,c4-cycle-check c4-cycle-check-bad c4-mutant-proof,$(MAKE) --no-print-directory)
	$(call own_verdict,$(C4)/reports/own_checks.txt,signoff/lahore_sce_c4.toml)

signoff-c4-vt: c4-recovery
	@: > $(C4)/recovered/reports/own_checks.txt
	@$(call own_checks,$(C4)/recovered/reports/own_checks.txt,$(C4_CHECKS),$(C4_MAKE) BUILD=$(C4)/recovered \
	  -o $(C4)/recovered/final.odb SCAN_DB=$(C4)/recovered/final.odb SCAN_LIST=$(C4_SCAN_LIST) \
	  INSERTION_STAGE=final SPARE_DB=$(C4)/recovered/final.odb SPARE_SCAN_LIST=$(C4_SCAN_LIST) \
	  WEIGHT_TAIL_NETLIST=$(C4)/recovered/final.v WEIGHT_TAIL_COLUMNS=4)
	$(call own_verdict,$(C4)/recovered/reports/own_checks.txt,signoff/lahore_sce_c4_vt.toml)

# Both verdicts are given even when the first fails.
signoff-c4:
	@status=0; \
	$(MAKE) --no-print-directory signoff-c4-closed || status=1; \
	$(MAKE) --no-print-directory signoff-c4-vt || status=1; \
	exit $$status

# Cycles of the workload tile
# The bypass that hands a returning hit straight to the sequencer saves a
# cycle whenever a hit meets an empty list. No functional check sees its
# loss, so the workload tile's cycle count is held exactly. CYCLE_SOURCES
# names another copy, as c4-cycle-check-bad does.
C4_TILE_CYCLES := 33797
CYCLE_SOURCES ?= $(C4_SOURCES)
CYCLE_SIM = $(CYCLE_SOURCES)/../cycle_sim

.PHONY: c4-cycle-check c4-cycle-check-bad
c4-cycle-check: $(C4)/design.json
	verilator --binary --timing -O1 -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module lahore_sce_tb \
	  -Mdir $(CYCLE_SIM) -I$(CYCLE_SOURCES)/tb $(CYCLE_SOURCES)/tb/lahore_sce_tb_pkg.sv tests/reset/kit_cells.v \
	  tests/scan/clock_gate.v $(addprefix $(CYCLE_SOURCES)/,$(RTL_FILES)) $(wildcard $(CYCLE_SOURCES)/tb/macros/*.v) \
	  $(CYCLE_SOURCES)/tb/lahore_sce_tb.sv > $(CYCLE_SIM).log 2>&1 || { tail -20 $(CYCLE_SIM).log; exit 1; }
	$(CYCLE_SIM)/Vlahore_sce_tb +test=workload +period_ns=0.9375 > $(CYCLE_SIM)_workload.log 2>&1 || true
	@cycles=$$(awk '$$1 == "FIGURE" && $$2 == "tile_cycles" {print $$3}' $(CYCLE_SIM)_workload.log); \
	if ! grep -q '^BENCH PASS' $(CYCLE_SIM)_workload.log; then echo "c4-cycle-check: the workload run failed"; exit 1; fi; \
	if [ "$$cycles" != "$(C4_TILE_CYCLES)" ]; then \
	  echo "c4-cycle-check: workload tile took $${cycles:-no count of} cycles, expected $(C4_TILE_CYCLES)"; exit 1; fi; \
	echo "c4-cycle-check: workload tile took $$cycles cycles, as expected"

# The bypass switched off, which the check must fail
c4-cycle-check-bad: $(C4)/design.json
	rm -rf $(C4)/cycle_bad
	mkdir -p $(C4)/cycle_bad
	cp -r $(C4_SOURCES) $(C4)/cycle_bad/src
	sed -i 's/^\(  assign take_bypass\[[01]\] = \)load & read_empty &/\11'"'"'b0 \&/' $(C4)/cycle_bad/src/rtl/lahore_issue.sv
	@test $$(grep -c "take_bypass\[[01]\] = 1'b0" $(C4)/cycle_bad/src/rtl/lahore_issue.sv) -eq 2 || { echo "the bypass was not switched off"; exit 1; }
	@if $(MAKE) --no-print-directory c4-cycle-check CYCLE_SOURCES=$(C4)/cycle_bad/src; then \
	  echo "c4-cycle-check passed without the bypass"; exit 1; \
	else \
	  echo "c4-cycle-check fails without the bypass, as it must"; \
	fi

# Record of the derivative's leakage recovery, for make c4-leakage-report RUN=NNN
.PHONY: c4-leakage-report
c4-leakage-report:
	@test -n "$(RUN)" || { echo "give the run's number, as in make c4-leakage-report RUN=030"; exit 1; }
	tclsh eco/leakage_report.tcl $(C4)/recovered $(RUN) $(COMMIT) runs/leakage_c4.rst c4-leakage-report
