# Weight images of odd length (tests/weight_tail) on each chain's RTL and on a gate netlist
WEIGHT_TAIL := $(BUILD)/weight_tail
WEIGHT_TAIL_MEND := eco/rtl_weight_tail.patch

# Chains
WEIGHT_TAIL_PATCHES_r12 = $(ECO_PATCHES)
WEIGHT_TAIL_PATCHES_r13 = $(R13_PATCHES)
WEIGHT_TAIL_PATCHES_c4 = $(C4_PATCHES)
WEIGHT_TAIL_PATCHES_r12_unmended = $(filter-out $(WEIGHT_TAIL_MEND),$(ECO_PATCHES))

WEIGHT_TAIL_CHAINS := r12 r13 c4 r12_unmended
WEIGHT_TAIL_KEYS := $(foreach chain,$(WEIGHT_TAIL_CHAINS),$(WEIGHT_TAIL)/$(chain)/sources.key)
WEIGHT_TAIL_SOURCES := $(foreach chain,$(WEIGHT_TAIL_CHAINS),$(WEIGHT_TAIL)/$(chain)/design.json)

$(WEIGHT_TAIL_KEYS): $(WEIGHT_TAIL)/%/sources.key: FORCE
	$(call key,$(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) design.json eco/design_json.py $(WEIGHT_TAIL_PATCHES_$*),)

$(WEIGHT_TAIL_SOURCES): $(WEIGHT_TAIL)/%/design.json: $(WEIGHT_TAIL)/%/sources.key
	$(call patch_sources,$(WEIGHT_TAIL)/$*/src,$(WEIGHT_TAIL_PATCHES_$*),)

# The test run by the command $(2) in the folder $(1)/sim, at $(3) columns.
# Its exit status goes to $(1)/sim/status, where a time-out leaves 124.
WEIGHT_TAIL_TB := tests/weight_tail/weight_tail_tb.sv
WEIGHT_TAIL_SECONDS := 300

define weight_tail_run
	timeout $(WEIGHT_TAIL_SECONDS) $(2) +columns=$(3) > $(1)/sim/test.log 2>&1; echo $$? > $(1)/sim/status
endef

# RTL, bench package and macro models of the copy in $(1)
weight_tail_rtl = $(1)/tb/lahore_sce_tb_pkg.sv tests/reset/kit_cells.v tests/scan/clock_gate.v $(addprefix $(1)/,$(RTL_FILES)) \
  $(foreach macro,$(MACROS),$(1)/tb/macros/$(macro).v)

# The test on the patched copy in the folder $(1), at $(2) columns
define weight_tail_rtl_test
	rm -rf $(1)/sim
	mkdir -p $(1)/sim
	iverilog -g2012 -s weight_tail_tb -o $(1)/sim/weight_tail.vvp $(call weight_tail_rtl,$(1)/src) $(WEIGHT_TAIL_TB) \
	  > $(1)/sim/compile.log 2>&1 || { tail -20 $(1)/sim/compile.log; exit 1; }
	$(call weight_tail_run,$(1),vvp -n $(1)/sim/weight_tail.vvp,$(2))
endef

# Verdict of the test in the folder $(1), named $(2), as a line of shell
define weight_tail_verdict
	if [ "$$(cat $(1)/sim/status 2>/dev/null)" = 0 ] && grep -q '^WEIGHT TAIL PASS' $(1)/sim/test.log; then \
	  echo "$(2): $$(grep '^WEIGHT TAIL PASS' $(1)/sim/test.log)"; \
	else \
	  echo "$(2): failed with status $$(cat $(1)/sim/status 2>/dev/null || echo unknown), see $(1)/sim/test.log"; \
	  grep -e '^FAIL' -e '^WEIGHT TAIL' $(1)/sim/test.log; status=1; \
	fi;
endef

.PHONY: weight-tail-sim weight-tail-sim-bad weight-tail-netlist

# Mended chains, every one run and judged
weight-tail-sim: $(WEIGHT_TAIL)/r12/design.json $(WEIGHT_TAIL)/r13/design.json $(WEIGHT_TAIL)/c4/design.json
	$(call weight_tail_rtl_test,$(WEIGHT_TAIL)/r12,2)
	$(call weight_tail_rtl_test,$(WEIGHT_TAIL)/r13,2)
	$(call weight_tail_rtl_test,$(WEIGHT_TAIL)/c4,4)
	@status=0; \
	$(call weight_tail_verdict,$(WEIGHT_TAIL)/r12,release 1.2) \
	$(call weight_tail_verdict,$(WEIGHT_TAIL)/r13,release 1.3) \
	$(call weight_tail_verdict,$(WEIGHT_TAIL)/c4,four-column derivative) \
	exit $$status

# Release 1.2's unmended chain, which must fail the odd image of 209 beats.
# A loader that drops its last beat leaves word 104 with the 1s of the full
# image before it, and this row is seen.
WEIGHT_TAIL_DROPPED := FAIL odd image of 209 beats, row 0: seen 16 16 16 16 16 16 16 16 16 16 16 16 16 16 16 16, \
  expected 24 24 16 16 16 16 16 16 16 16 16 16 16 16 16 16

weight-tail-sim-bad: $(WEIGHT_TAIL)/r12_unmended/design.json
	$(call weight_tail_rtl_test,$(WEIGHT_TAIL)/r12_unmended,2)
	@log=$(WEIGHT_TAIL)/r12_unmended/sim/test.log; \
	if [ "$$(cat $(WEIGHT_TAIL)/r12_unmended/sim/status)" = 0 ]; then \
	  echo "weight-tail-sim passed release 1.2 without $(WEIGHT_TAIL_MEND)"; exit 1; \
	elif grep -q -x -F "$(WEIGHT_TAIL_DROPPED)" $$log; then \
	  echo "weight-tail-sim fails release 1.2 without $(WEIGHT_TAIL_MEND), as it must:"; grep -e '^FAIL' -e '^WEIGHT TAIL' $$log; \
	else \
	  echo "weight-tail-sim fails release 1.2 without $(WEIGHT_TAIL_MEND), but not with the row of the dropped beat:"; \
	  grep -e '^FAIL' -e '^WEIGHT TAIL' $$log; tail -3 $$log; exit 1; \
	fi

# Gate netlist of lahore_sce, at WEIGHT_TAIL_COLUMNS columns. The cells are
# modelled from the Liberty views as for the scan simulation, the clock gates
# and lockup latches by hand, and the SRAMs by the bench's macro models.
WEIGHT_TAIL_NETLIST ?=
WEIGHT_TAIL_COLUMNS ?=
WEIGHT_TAIL_GATES ?= $(WEIGHT_TAIL)/netlist
WEIGHT_TAIL_LIBS = $(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(SCAN_LIBS))

# The netlist runs on Verilator in two states. In four states, registers that
# the RTL reads only once they are written, such as the walker's child
# indices, leave the four-column netlist's first tile unknown. Its C++ is
# built without optimization, in under three minutes against seven, and the
# run still takes a second.
weight-tail-netlist:
	$(if $(WEIGHT_TAIL_NETLIST),,$(error weight-tail-netlist needs WEIGHT_TAIL_NETLIST, a gate netlist of $(TOP)))
	$(if $(filter 2 4,$(WEIGHT_TAIL_COLUMNS)),,$(error weight-tail-netlist needs WEIGHT_TAIL_COLUMNS=2 or 4))
	@test -f $(WEIGHT_TAIL_NETLIST) || { echo "$(WEIGHT_TAIL_NETLIST) does not exist"; exit 1; }
	@grep -q '^module \\\?$(TOP) *(' $(WEIGHT_TAIL_NETLIST) || { echo "$(WEIGHT_TAIL_NETLIST) has no module $(TOP)"; exit 1; }
	rm -rf $(WEIGHT_TAIL_GATES)/sim
	mkdir -p $(WEIGHT_TAIL_GATES)/sim
	python3 tests/scan/cell_models.py $(WEIGHT_TAIL_NETLIST) $(WEIGHT_TAIL_GATES)/cells.v $(WEIGHT_TAIL_LIBS) \
	  --skip ICGx1_ASAP7_75t_R ICGx8DC_ASAP7_75t_L DLLx1_ASAP7_75t_R $(MACROS)
	verilator --binary --timing -O1 -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module weight_tail_tb -Mdir $(WEIGHT_TAIL_GATES)/sim tb/lahore_sce_tb_pkg.sv tests/scan/clock_gate.v tests/scan/lockup_latch.v \
	  $(WEIGHT_TAIL_GATES)/cells.v $(WEIGHT_TAIL_NETLIST) $(foreach macro,$(MACROS),tb/macros/$(macro).v) $(WEIGHT_TAIL_TB) \
	  > $(WEIGHT_TAIL_GATES)/compile.log 2>&1 || { tail -20 $(WEIGHT_TAIL_GATES)/compile.log; exit 1; }
	$(call weight_tail_run,$(WEIGHT_TAIL_GATES),$(WEIGHT_TAIL_GATES)/sim/Vweight_tail_tb,$(WEIGHT_TAIL_COLUMNS))
	@status=0; \
	$(call weight_tail_verdict,$(WEIGHT_TAIL_GATES),$(WEIGHT_TAIL_NETLIST)) \
	exit $$status
