# Release 1.3: release 1.2's RTL built afresh with spare cells, and a metal-only ECO on it
R13 := $(BUILD)/r13
R13_SOURCES := $(R13)/src
R13_RTL_FILES = $(addprefix $(R13_SOURCES)/,$(RTL_FILES))
R13_PATCHES := eco/rtl.patch eco/bench.patch

# Double spacing on the upper clock nets took 15.6 ps off the grade's clk
# insertion (run 022), so the base routes with it.
R13_MAKE = $(MAKE) --no-print-directory BUILD=$(R13) CORE_SIZE="$(G1200_CORE)" RTL_FILES="$(R13_RTL_FILES)" \
  GLOBAL_PLACE_SCRIPT=flow/global_place_spares.tcl GLOBAL_PLACE_FILES=flow/spares.tcl CLOCK_NDR=spacing \
  FINAL_SOURCE=$(R13)/slew_repair.odb

# Slew at SS on the extracted wires after the port-hold stage
# Pins within SLEW_REPAIR_MARGIN (ps) of the libraries' 320 ps limit get a
# larger driver, and its nets are routed again.
export SLEW_REPAIR_MARGIN := 20

$(BUILD)/slew_repair.key: $(BUILD)/port_hold.odb FORCE
	$(call key,$(BUILD)/port_hold.odb $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/mode.tcl \
	  flow/extract.tcl flow/spef.tcl flow/eco_procs.tcl flow/slew_repair.tcl flow/fill.tcl flow/eco_route.tcl flow/eco_route.sh,$(ROUTE_SETTINGS) \
	  ROUTE_THREADS SLEW_REPAIR_MARGIN)

$(BUILD)/slew_repair.odb: $(BUILD)/slew_repair.key
	SPEF_DB=$(BUILD)/port_hold.odb SPEF_FILE=$(BUILD)/port_hold.odb.spef \
	  openroad -exit -no_init -no_splash -log $(BUILD)/slew_repair_spef.log flow/spef.tcl
	@rm -f $(BUILD)/slew_repair_pins.txt*
	@: > $(BUILD)/slew_repair_pins.txt
	for mode in func shift; do \
	  SLEW_REPAIR_STEP=find MODE=$$mode SLEW_REPAIR_SOURCE=$(BUILD)/port_hold.odb SLEW_REPAIR_PINS=$(BUILD)/slew_repair_pins.txt \
	    openroad -exit -no_init -no_splash -log $(BUILD)/slew_repair_$$mode.log flow/slew_repair.tcl || exit 1; \
	done
	@cat $(BUILD)/slew_repair_pins.txt
	if [ -s $(BUILD)/slew_repair_pins.txt ]; then \
	  SLEW_REPAIR_STEP=edit SLEW_REPAIR_SOURCE=$(BUILD)/port_hold.odb SLEW_REPAIR_PINS=$(BUILD)/slew_repair_pins.txt \
	    SLEW_REPAIR_TARGET=$(BUILD)/slew_repair_edit.odb \
	    openroad -exit -no_init -no_splash -log $(BUILD)/slew_repair_edit.log flow/slew_repair.tcl && \
	  flow/eco_route.sh $(BUILD)/slew_repair_edit.odb $@; \
	else \
	  cp $(BUILD)/port_hold.odb $@; \
	fi

$(R13)/sources.key: FORCE
	$(call key,$(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) design.json $(R13_PATCHES),)

$(R13)/design.json: $(R13)/sources.key
	$(call patch_sources,$(R13_SOURCES),$(R13_PATCHES),)

.PHONY: r13-sources r13-recovery r13-layout
r13-sources: $(R13)/design.json

# Any target of the closing flow on the base, as in make r13-place
r13-%: $(R13)/design.json FORCE
	$(R13_MAKE) $*

# Leakage recovery on the base's closed database, in $(R13)/recovered
r13-recovery: $(R13)/design.json
	$(R13_MAKE) RECOVERY_BASE=$(R13) leakage-recovery

r13-layout: $(R13)/design.json
	$(R13_MAKE) gds
	$(R13_MAKE) RECOVERY_BASE=$(R13) leakage-recovery

# Sign-off of the base, closed and recovered
# The drop-in check compares the base with release 1.2's database, which must
# have been built, as for the grade.
R13_CHECKS := scan-sim reset-sim insertion clock-report vt-mix utilization

.PHONY: signoff-r13-closed signoff-r13-vt
signoff-r13-closed: $(R13)/design.json
	@test -f $(ECO)/final.odb || { echo "release 1.2's database $(ECO)/final.odb does not exist"; exit 1; }
	$(R13_MAKE) gds
	@mkdir -p $(R13)/reports
	@: > $(R13)/reports/own_checks.txt
	@$(call own_checks,$(R13)/reports/own_checks.txt,$(R13_CHECKS),$(R13_MAKE) -o $(R13)/final.odb \
	  SCAN_DB=$(R13)/final.odb INSERTION_STAGE=final LAYOUT_DB=$(R13)/final.odb RVT_FLOOR=0)
	@$(call own_checks,$(R13)/reports/own_checks.txt,gate-enable-check,$(MAKE) --no-print-directory \
	  GATE_CHECK_NETLIST="$(R13)/synth.v $(R13)/final.v" GATE_CHECK_REPORTS=$(R13)/reports)
	$(call own_verdict,$(R13)/reports/own_checks.txt,signoff/lahore_sce_13.toml)

signoff-r13-vt: r13-recovery
	@: > $(R13)/recovered/reports/own_checks.txt
	@$(call own_checks,$(R13)/recovered/reports/own_checks.txt,$(R13_CHECKS),$(R13_MAKE) BUILD=$(R13)/recovered \
	  -o $(R13)/recovered/final.odb SCAN_DB=$(R13)/recovered/final.odb SCAN_LIST=$(R13)/scan_chains.txt \
	  INSERTION_STAGE=final)
	$(call own_verdict,$(R13)/recovered/reports/own_checks.txt,signoff/lahore_sce_13_vt.toml)

# Release 1.3's RTL and bench for the metal-only ECO
METAL := $(R13)/metal
METAL_SOURCES := $(METAL)/src
METAL_RTL_FILES = $(addprefix $(METAL_SOURCES)/,$(RTL_FILES))
METAL_PATCHES := $(R13_PATCHES) eco/rtl_1.3.patch eco/bench_1.3.patch

$(METAL)/sources.key: FORCE
	$(call key,$(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) design.json $(METAL_PATCHES) eco/bench_1.3.runs,)

$(METAL)/design.json: $(METAL)/sources.key
	$(call patch_sources,$(METAL_SOURCES),$(METAL_PATCHES),--runs eco/bench_1.3.runs)

$(METAL)/synth.key: $(METAL)/design.json FORCE
	$(call key,$(METAL_RTL_FILES) flow/synth.tcl flow/abc.sh,$(SYNTH_SETTINGS))

$(METAL)/synth.v: $(METAL)/synth.key
	@mkdir -p $(METAL)/reports
	BUILD=$(METAL) RTL_FILES="$(METAL_RTL_FILES)" yosys -q -l $(METAL)/synth.log -c flow/synth.tcl

.PHONY: metal-sources metal-synth
metal-sources: $(METAL)/design.json
metal-synth: $(METAL)/synth.v
