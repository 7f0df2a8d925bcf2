# Release 1.2: release 1.1's RTL with its patches, built afresh in $(ECO)
ECO := $(BUILD)/eco
ECO_SOURCES := $(ECO)/src
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/rtl_weight_tail.patch

# Patched sources and the design description that names them
$(ECO)/sources.key: FORCE
	$(call key,$(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) design.json $(ECO_PATCHES),)

# A copy of rtl/ and tb/ in $(1) with the patches $(2), and its design
# description with the options $(3)
define patch_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	python3 eco/design_json.py design.json $(1) $@ $(3)
endef

$(ECO)/design.json: $(ECO)/sources.key
	$(call patch_sources,$(ECO_SOURCES),$(ECO_PATCHES),)

.PHONY: eco-sources r12-recovery r12-layout
eco-sources: $(ECO)/design.json

# Release 1.3's closing flow without the spare cells: the early operand
# gates, double spacing on the upper clock nets, the input-port hold stage,
# the slew repair and the recovery's input-port floor, on release 1.2's core.
# The loader's head and skid gates stood behind a long-wire repeater of the
# gate tap's tree, 73 ps after the load port's mean at SS at sign-off (run
# 034), so gates behind a repeater move onto the trunk (CLOCK_GATES_REPEATERS).
# Sign-off's drc check found one V1 corner-spacing marker at an ICG's clock pin
# (run 035), which the drc_fix stage routes around (flow/drc_markers).
R12_SETTINGS = CORE_SIZE="$(G1200_CORE)" RTL_FILES="$(ECO_RTL_FILES)" \
  CLOCK_GATES_EARLY="$(R13_EARLY_GATES)" CLOCK_GATES_REPEATERS=1 CLOCK_NDR=spacing ECO_ACCESS_ROWS=1 FINAL_SOURCE=$(ECO)/drc_fix.odb DRC_FIX_MARKERS=flow/drc_markers/lahore_sce.txt \
  RECOVERY_INPUT_LIMIT=$(R13_INPUT_LIMIT)
R12_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) $(R12_SETTINGS)
# make views and make leakage-recovery from the top: release 1.2's recovered
# database is keyed with these settings, so they are made with them, in this
# folder, and its closed database is taken as it lies
R12_TOP_MAKE = $(MAKE) --no-print-directory $(R12_SETTINGS) RECOVERY_BASE=$(ECO)

# Any target of the closing flow on release 1.2, as in make r12-place
r12-%: $(ECO)/design.json FORCE
	$(R12_MAKE) $*

r12-recovery: $(ECO)/design.json
	$(R12_MAKE) RECOVERY_BASE=$(ECO) leakage-recovery

r12-layout: $(ECO)/design.json
	$(R12_MAKE) gds
	$(R12_MAKE) RECOVERY_BASE=$(ECO) leakage-recovery

# No input port may reach a clock gate's enable, on release 1.2's synthesis and
# final netlist. GATE_CHECK_NETLIST names another netlist.
GATE_CHECK_NETLIST ?= $(ECO)/synth.v $(ECO)/final.v
GATE_CHECK_REPORTS ?= $(ECO)/reports

.PHONY: gate-enable-check gate-enable-check-bad
gate-enable-check:
	@mkdir -p $(GATE_CHECK_REPORTS)
	@status=0; \
	for netlist in $(GATE_CHECK_NETLIST); do \
	  test -f $$netlist || { echo "$$netlist does not exist"; exit 1; }; \
	  report=$(GATE_CHECK_REPORTS)/gate_enable_$$(basename $$netlist .v).txt; \
	  GATE_CHECK_NETLIST=$$netlist GATE_CHECK_REPORT=$$report \
	    openroad -exit -no_init -no_splash -log $$report.log flow/gate_enable_check.tcl > /dev/null || status=1; \
	  cat $$report; \
	done; \
	exit $$status

# The check on release 1.1's synthesized netlist, which it must fail
gate-enable-check-bad: $(BUILD)/synth.v
	@if $(MAKE) --no-print-directory gate-enable-check GATE_CHECK_NETLIST=$(BUILD)/synth.v; then \
	  echo "gate-enable-check passed release 1.1's netlist"; exit 1; \
	else \
	  echo "gate-enable-check fails release 1.1's netlist, as it must"; \
	fi

# Digests of every stage's database in a build folder, to compare two builds
# of the same sources (run on every call)
DIGEST_STAGES := floorplan pdn global_place place clock_tree cts global_route route eco_shift eco_func eco vt_eco final

.PHONY: digests
digests:
	@mkdir -p $(REPORTS)
	@: > $(REPORTS)/digests.txt
	@for stage in $(DIGEST_STAGES); do \
	  test -f $(BUILD)/$$stage.odb || { echo "$(BUILD)/$$stage.odb does not exist"; exit 1; }; \
	  DIGEST_DB=$(BUILD)/$$stage.odb DIGEST_DIR=$(BUILD)/digests DIGEST_REPORT=$(REPORTS)/digests.txt \
	    openroad -exit -no_init -no_splash -log $(BUILD)/digests.log flow/digests.tcl > /dev/null || exit 1; \
	done
	@sha256sum $(BUILD)/synth.v | sed 's| .*| synth.v|' >> $(REPORTS)/digests.txt
	@cat $(REPORTS)/digests.txt

