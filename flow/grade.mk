# 1.2 GHz speed grade
G1200 := $(BUILD)/g1200
G1200_SOURCES := $(G1200)/src
G1200_RTL_FILES = $(addprefix $(G1200_SOURCES)/,$(RTL_FILES))
G1200_PATCHES := $(ECO_PATCHES)
G1200_CORE := 194.886 149.850

# The array's operand registers launch the multiply into product registers on
# the free tree, and their own inputs have over 300 ps to spare, so their
# gates hang on the trunk's second level.
G1200_EARLY_GATES := u_array/u_feature_gate/u_icg u_array/u_weight_gate/u_icg

# Double spacing on the upper clock nets (CLOCK_NDR=spacing) took 15.6 ps off
# the clk insertion but left four pins over the 320 ps slew limit at SS
# (run 022), so the grade routes without it.
# The loader's weight-word merge drives its write data to the weight macros
# through OR3x1 gates; at the grade 15 of their pins reached 346 to 360 ps
# at SS after the port-hold stage (run 034), so the grade takes the slew
# repair stage too. The loader's head and skid gates stood behind a long-wire
# repeater of the gate tap's tree, and their registers reached 370.4 ps at SS
# against the 350 ps limit (run 034), so gates behind a repeater move onto the
# trunk (CLOCK_GATES_REPEATERS, flow/clock_gate_repeaters.tcl). The skid
# registers then capture the load port earlier, and the tree's hold census
# found three shift-repair buffers on func paths with 40.7 to 47.2 ps of setup
# at SS (scan_in[5] and two load_data bits), which the later stages time and
# repair, so the grade's census stops at 40 ps (HOLD_CENSUS_MARGIN).
# Two port registers of u_issue's second list came 50.2 ps after the port
# registers' mean at SS at sign-off (run 035, limit 41.7), so late port
# registers move to a nearer leaf (PORT_LATE_WINDOW, flow/port_late.tcl).
G1200_MAKE = $(MAKE) --no-print-directory BUILD=$(G1200) CONSTRAINTS=constraints/g1200 CLOCK_PERIOD=833.3 \
  CORE_SIZE="$(G1200_CORE)" RTL_FILES="$(G1200_RTL_FILES)" CLOCK_GATES_EARLY="$(G1200_EARLY_GATES)" \
  CLOCK_GATES_REPEATERS=1 HOLD_CENSUS_MARGIN=40 PORT_LATE_WINDOW=30 FINAL_SOURCE=$(G1200)/port_late.odb

# Hold at the input ports, one corner a session
# The repair sessions load both corners, where a port's delay refers to the
# register nearest the mean arrival at both, so they see a port's hold path
# up to 14 ps later than sign-off does at FF (run 021). Each endpoint that an
# input port reaches with less than PORT_HOLD_MARGIN (ps) of hold at either
# corner gets a hold buffer, and its nets are routed again.
export PORT_HOLD_MARGIN := 5
export PORT_HOLD_CELL := BUFx2_ASAP7_75t_R

$(BUILD)/port_hold.key: $(BUILD)/vt_eco.odb FORCE
	$(call key,$(BUILD)/vt_eco.odb $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/mode.tcl \
	  flow/extract.tcl flow/spef.tcl flow/eco_procs.tcl flow/port_hold.tcl flow/fill.tcl flow/eco_route.tcl flow/eco_route.sh,$(ROUTE_SETTINGS) \
	  ROUTE_THREADS PORT_HOLD_MARGIN PORT_HOLD_CELL $(if $(PORT_HOLD_RESETS),PORT_HOLD_RESETS))

$(BUILD)/port_hold.odb: $(BUILD)/port_hold.key
	SPEF_DB=$(BUILD)/vt_eco.odb SPEF_FILE=$(BUILD)/vt_eco.odb.spef \
	  openroad -exit -no_init -no_splash -log $(BUILD)/port_hold_spef.log flow/spef.tcl
	@: > $(BUILD)/port_hold_pins.txt
	for mode in func shift; do for corner in ss ff; do \
	  PORT_HOLD_STEP=find MODE=$$mode CORNER=$$corner PORT_HOLD_SOURCE=$(BUILD)/vt_eco.odb PORT_HOLD_PINS=$(BUILD)/port_hold_pins.txt \
	    openroad -exit -no_init -no_splash -log $(BUILD)/port_hold_$${mode}_$$corner.log flow/port_hold.tcl || exit 1; \
	done; done
	@cat $(BUILD)/port_hold_pins.txt
	if [ -s $(BUILD)/port_hold_pins.txt ]; then \
	  PORT_HOLD_STEP=edit PORT_HOLD_SOURCE=$(BUILD)/vt_eco.odb PORT_HOLD_PINS=$(BUILD)/port_hold_pins.txt \
	    PORT_HOLD_TARGET=$(BUILD)/port_hold_edit.odb \
	    openroad -exit -no_init -no_splash -log $(BUILD)/port_hold_edit.log flow/port_hold.tcl && \
	  flow/eco_route.sh $(BUILD)/port_hold_edit.odb $@; \
	else \
	  cp $(BUILD)/vt_eco.odb $@; \
	fi

# Patched sources and the design description that names them
$(G1200)/sources.key: FORCE
	$(call key,$(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) design.json $(G1200_PATCHES),)

$(G1200)/design.json: $(G1200)/sources.key
	$(call patch_sources,$(G1200_SOURCES),$(G1200_PATCHES),--period-ns 0.8333 --sdc constraints/g1200/func.sdc)

.PHONY: g1200-sources
g1200-sources: $(G1200)/design.json

# Any target of the closing flow on the grade, as in make g1200-place
g1200-%: $(G1200)/design.json FORCE
	$(G1200_MAKE) $*

# Leakage recovery on the grade's closed database, in $(G1200)/recovered
.PHONY: g1200-recovery g1200-layout signoff-g1200 signoff-g1200-closed signoff-g1200-vt
g1200-recovery: $(G1200)/design.json
	$(G1200_MAKE) RECOVERY_BASE=$(G1200) leakage-recovery

g1200-layout: $(G1200)/design.json
	$(G1200_MAKE) gds
	$(G1200_MAKE) RECOVERY_BASE=$(G1200) leakage-recovery

# Sign-off of the grade, closed and recovered
# The drop-in check compares the grade with release 1.2's database, which must
# have been built. It is not a prerequisite here, so that release 1.2's stages
# are never made from this target while make signoff builds them beside it.
G1200_CHECKS := scan-sim reset-sim insertion clock-report vt-mix utilization reset-assert-check weight-tail-netlist

signoff-g1200-closed: $(G1200)/design.json
	@test -f $(ECO)/final.odb || { echo "release 1.2's database $(ECO)/final.odb does not exist"; exit 1; }
	$(G1200_MAKE) gds
	@mkdir -p $(G1200)/reports
	@: > $(G1200)/reports/own_checks.txt
	@$(call own_checks,$(G1200)/reports/own_checks.txt,$(G1200_CHECKS),$(G1200_MAKE) -o $(G1200)/final.odb \
	  SCAN_DB=$(G1200)/final.odb INSERTION_STAGE=final LAYOUT_DB=$(G1200)/final.odb RVT_FLOOR=0 \
	  WEIGHT_TAIL_NETLIST=$(G1200)/final.v WEIGHT_TAIL_COLUMNS=2)
	@$(call own_checks,$(G1200)/reports/own_checks.txt,gate-enable-check,$(MAKE) --no-print-directory \
	  CONSTRAINTS=constraints/g1200 GATE_CHECK_NETLIST="$(G1200)/synth.v $(G1200)/final.v" GATE_CHECK_REPORTS=$(G1200)/reports)
	$(call own_verdict,$(G1200)/reports/own_checks.txt,signoff/lahore_sce_1200.toml)

signoff-g1200-vt: g1200-recovery
	@: > $(G1200)/recovered/reports/own_checks.txt
	@$(call own_checks,$(G1200)/recovered/reports/own_checks.txt,$(G1200_CHECKS),$(G1200_MAKE) BUILD=$(G1200)/recovered \
	  -o $(G1200)/recovered/final.odb SCAN_DB=$(G1200)/recovered/final.odb SCAN_LIST=$(G1200)/scan_chains.txt \
	  INSERTION_STAGE=final WEIGHT_TAIL_NETLIST=$(G1200)/recovered/final.v WEIGHT_TAIL_COLUMNS=2)
	$(call own_verdict,$(G1200)/recovered/reports/own_checks.txt,signoff/lahore_sce_1200_vt.toml)

# Both verdicts are given even when the first one fails.
signoff-g1200:
	@status=0; \
	$(MAKE) --no-print-directory signoff-g1200-closed || status=1; \
	$(MAKE) --no-print-directory signoff-g1200-vt || status=1; \
	exit $$status

# Hand-off views of the grade, from its recovered database
# Its LEF is checked against release 1.2's, which make views writes.
G1200_VIEWS = $(G1200_MAKE) RECOVERY_BASE=$(G1200) VIEWS_SCAN_LIST=$(G1200)/scan_chains.txt \
  VIEWS_REFERENCE_LEF=$(abspath $(BUILD)/views/$(TOP).lef)

.PHONY: g1200-views g1200-views-check g1200-views-check-bad g1200-model-arcs
g1200-views: $(G1200)/design.json
	$(G1200_VIEWS) views

g1200-views-check g1200-views-check-bad: g1200-%:
	@test -f $(BUILD)/views/$(TOP).lef || { echo "release 1.2's LEF $(BUILD)/views/$(TOP).lef does not exist, run make views"; exit 1; }
	$(G1200_VIEWS) $*

g1200-model-arcs:
	$(G1200_VIEWS) model-arcs MODEL_ARCS=doc/model_arcs_1200.rst

# Record of the grade's leakage recovery, for make g1200-leakage-report RUN=NNN
.PHONY: g1200-leakage-report
g1200-leakage-report:
	@test -n "$(RUN)" || { echo "give the run's number, as in make g1200-leakage-report RUN=023"; exit 1; }
	tclsh eco/leakage_report.tcl $(G1200)/recovered $(RUN) $(COMMIT) runs/leakage_1200.rst g1200-leakage-report
