# Four-column derivative: release 1.3's RTL at COLUMNS = 4 on an outline of its own
C4 := $(BUILD)/c4
C4_SOURCES := $(C4)/src
C4_RTL_FILES = $(addprefix $(C4_SOURCES)/,$(RTL_FILES))
C4_PATCHES := $(METAL_PATCHES) eco/rtl_c4.patch

$(C4)/sources.key: FORCE
	$(call key,$(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) design.json $(C4_PATCHES) constraints/c4/func.sdc,)

$(C4)/design.json: $(C4)/sources.key
	$(call patch_sources,$(C4_SOURCES),$(C4_PATCHES),--sdc constraints/c4/func.sdc)

# The derivative takes release 1.3's closing flow: spare cells, the early
# operand gates, double spacing on the upper clock nets, the input-port hold
# stage, the slew repair and the recovery's input-port floor.
C4_MAKE = $(MAKE) --no-print-directory BUILD=$(C4) COLUMNS=4 RTL_FILES="$(C4_RTL_FILES)" CONSTRAINTS=constraints/c4 \
  CLOCK_GATES_EARLY="$(R13_EARLY_GATES)" \
  GLOBAL_PLACE_SCRIPT=flow/global_place_spares.tcl GLOBAL_PLACE_FILES=flow/spares.tcl CLOCK_NDR=spacing \
  ECO_ACCESS_ROWS=1 PORT_HOLD_RESETS=1 FINAL_SOURCE=$(C4)/slew_repair.odb RECOVERY_INPUT_LIMIT=$(R13_INPUT_LIMIT)

.PHONY: c4-sources c4-recovery c4-layout
c4-sources: $(C4)/design.json

# Any target of the closing flow on the derivative, as in make c4-place
c4-%: $(C4)/design.json FORCE
	$(C4_MAKE) $*

c4-recovery: $(C4)/design.json
	$(C4_MAKE) RECOVERY_BASE=$(C4) leakage-recovery

c4-layout: $(C4)/design.json
	$(C4_MAKE) gds
