# Release 3.1: the four-column derivative with lower standard-cell energy
C4LP := $(BUILD)/c4lp
C4LP_SOURCES := $(C4LP)/src
C4LP_RTL_FILES = $(addprefix $(C4LP_SOURCES)/,$(RTL_FILES))
C4LP_PATCHES := $(C4_PATCHES) eco/rtl_c4lp.patch

# A list gate that opens without the core reset keeps a stale hit from
# before it, which only a core reset in the middle of a small dense tile
# shows. Sign-off takes at most twelve runs, so the core reset run takes the
# case reset_block, which is such a tile, in place of its default case.
C4LP_RESET_RUN := +test=core_reset +seed=3
C4LP_RESET_CASE := reset_block

$(C4LP)/sources.key: FORCE
	$(call key,$(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) design.json $(C4LP_PATCHES) constraints/c4/func.sdc eco/design_json.py,C4_CORNERS_CASES C4LP_RESET_RUN C4LP_RESET_CASE)

$(C4LP)/design.json: $(C4LP)/sources.key
	$(call patch_sources,$(C4LP_SOURCES),$(C4LP_PATCHES),--sdc constraints/c4/func.sdc --cases corners $(C4_CORNERS_CASES))
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); runs = design["bench"]["plusargs"]; \
	  runs[runs.index(sys.argv[2])] += " +cases=" + sys.argv[3]; json.dump(design, open(sys.argv[1], "w"), indent=2)' \
	  $@ "$(C4LP_RESET_RUN)" $(C4LP_RESET_CASE)

# Release 3.0's core, so that the outline stays whatever the cell area
C4LP_CORE := 205.632 158.220

# Release 3.0's closing flow on the new RTL, in a folder of its own, with the
# stages that differ in flow/c4lp_stages.mk
C4LP_MAKE = $(MAKE) --no-print-directory -f flow/c4lp_stages.mk BUILD=$(C4LP) COLUMNS=4 RTL_FILES="$(C4LP_RTL_FILES)" \
  CONSTRAINTS=constraints/c4 CORE_SIZE="$(C4LP_CORE)" CLOCK_GATES_EARLY="$(R13_EARLY_GATES)" \
  GLOBAL_PLACE_SCRIPT=flow/global_place_spares.tcl GLOBAL_PLACE_FILES=flow/spares.tcl CLOCK_NDR=spacing \
  ECO_ACCESS_ROWS=1 PORT_HOLD_RESETS=1 FINAL_SOURCE=$(C4LP)/slew_repair.odb RECOVERY_INPUT_LIMIT=$(R13_INPUT_LIMIT) \
  CLOCK_REGISTER_ROOT=1 PORT_CLOCK_ROUTED=1 SPARE_GRID="6 5" CLOCK_GATES_ROOT="$(C4_ROOT_GATES)" PLACE_REBUFFER=1 SCAN_REORDER=1 \
  SLEW_REPAIR_CORNERS="ss ff"

.PHONY: c4lp-sources c4lp-recovery c4lp-layout
c4lp-sources: $(C4LP)/design.json

# Any target of the closing flow on release 3.1, as in make c4lp-place
c4lp-%: $(C4LP)/design.json FORCE
	$(C4LP_MAKE) $*

c4lp-recovery: $(C4LP)/design.json
	$(C4LP_MAKE) RECOVERY_BASE=$(C4LP) leakage-recovery

c4lp-layout: $(C4LP)/design.json
	$(C4LP_MAKE) gds

# Cycles of the workload tile, as release 3.0's
.PHONY: c4lp-cycle-check
c4lp-cycle-check: $(C4LP)/design.json
	$(MAKE) --no-print-directory c4-cycle-check CYCLE_SOURCES=$(C4LP_SOURCES)

# Power by class, unit, clock-gate group and the registers that logic feeds,
# from sign-off's per-instance tables, as in make c4-power-breakdown RUN=031
POWER_SIGNOFF ?= $(BUILD)/signoff
define power_database
--database "$(1)" $(POWER_SIGNOFF)/$(2)/power/instances.tsv $(3) $(POWER_SIGNOFF)/$(2)/report.json
endef

.PHONY: c4-power-breakdown c4lp-power-breakdown c4-power-breakdown-bad
c4-power-breakdown:
	@test -n "$(RUN)" || { echo "give the run's number, as in make c4-power-breakdown RUN=031"; exit 1; }
	python3 flow/power_breakdown.py --title "Power of release 3.0 (run $(RUN))" \
	  --source "sign-off's power check on release 3.0's closed and recovered databases in run $(RUN)" \
	  $(call power_database,closed,lahore_sce_c4,$(C4)/final.v) \
	  $(call power_database,recovered,lahore_sce_c4_vt,$(C4)/recovered/final.v) --output runs/power_c4.rst

c4lp-power-breakdown:
	@test -n "$(RUN)" || { echo "give the run's number, as in make c4lp-power-breakdown RUN=033"; exit 1; }
	python3 flow/power_breakdown.py --title "Power of release 3.1 against release 3.0 (run $(RUN))" \
	  --source "sign-off's power check on the recovered databases of release 3.0 and release 3.1 in run $(RUN)" \
	  $(call power_database,3.0,lahore_sce_c4_vt,$(C4)/recovered/final.v) \
	  $(call power_database,3.1,lahore_sce_c4_lp_vt,$(C4LP)/recovered/final.v) --output runs/power_c4lp.rst

# The breakdown on a netlist that lacks the array's cells, which it must refuse
c4-power-breakdown-bad:
	@mkdir -p $(C4LP)/power_bad
	grep -v '^ *[A-Za-z0-9_]* *\\u_array/' $(C4)/recovered/final.v > $(C4LP)/power_bad/final.v
	@if python3 flow/power_breakdown.py --title bad --source bad $(call power_database,recovered,lahore_sce_c4_vt,$(C4LP)/power_bad/final.v) \
	  --output $(C4LP)/power_bad/power.rst; then echo "the breakdown passed without the array's cells"; exit 1; \
	else echo "the breakdown refuses a netlist without the array's cells, as it must"; fi

# Release 3.1's checks that need no layout, after the derivative's in CI
.PHONY: ci-c4lp
ci-c4lp:
	$(MAKE) c4lp-sources
	signoff run signoff/lahore_sce_c4_lp.toml --only lock,design,bench -j 4
	signoff run signoff/lahore_sce_c4_lp_vt.toml --only lock,design -j 4
	$(MAKE) c4lp-cycle-check
	$(MAKE) c4lp-trace-check
	$(MAKE) c4lp-trace-check-bad
	$(MAKE) c4lp-sram-count
	$(MAKE) c4lp-mutant-proof

include flow/c4lp_trace.mk
include flow/c4lp_sram.mk
include flow/c4lp_mutants.mk
