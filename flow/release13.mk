# Release 1.3: release 1.2's RTL with LAYER.PERR_LANE, built with spare cells
R13 := $(BUILD)/r13
R13_SOURCES := $(R13)/src
R13_RTL_FILES = $(addprefix $(R13_SOURCES)/,$(RTL_FILES))
R13_PATCHES := eco/rtl.patch eco/bench.patch eco/rtl_1.3.patch eco/bench_1.3.patch eco/rtl_weight_tail.patch

include flow/spares.mk

# Double spacing on the upper clock nets took 15.6 ps off the grade's clk
# insertion (run 022), so the base routes with it. Without the grade's early
# operand gates the feature and weight operand registers ended 344 ps late on
# clk, and two of them 50.2 ps off the port registers' mean (run 024), so the
# base takes them too.
R13_EARLY_GATES ?= $(G1200_EARLY_GATES)

# The recovery's sessions time input ports against a register 38.7 ps
# earlier at SS than sign-off's (run 025), and may take a path down to their
# 10 ps floor. A path from an input port has at most 420 ps of logic, which
# RVT at the recovery's 1.4 step derate slows by 168 ps, so input-port paths
# under 200 ps keep their cells.
R13_INPUT_LIMIT := 200

# The loader's head and skid gates and a lane gate stood behind a long-wire
# repeater of the gate tap's tree, and their registers reached 374.7 ps at SS
# against the 350 ps limit (run 034), so gates behind a repeater move onto the
# trunk (CLOCK_GATES_REPEATERS, flow/clock_gate_repeaters.tcl).
R13_MAKE = $(MAKE) --no-print-directory BUILD=$(R13) CORE_SIZE="$(G1200_CORE)" RTL_FILES="$(R13_RTL_FILES)" \
  CLOCK_GATES_EARLY="$(R13_EARLY_GATES)" CLOCK_GATES_REPEATERS=1 \
  GLOBAL_PLACE_SCRIPT=flow/global_place_spares.tcl GLOBAL_PLACE_FILES=flow/spares.tcl CLOCK_NDR=spacing \
  ECO_ACCESS_ROWS=1 FINAL_SOURCE=$(R13)/port_setup.odb RECOVERY_INPUT_LIMIT=$(R13_INPUT_LIMIT)

# Slew on the extracted wires after the port-hold stage
# Pins within SLEW_REPAIR_MARGIN (ps) of the libraries' 320 ps limit get a
# larger driver, and its nets are routed again. The pins are found at the
# corners of SLEW_REPAIR_CORNERS. On the derivative a BUFx24 on 132 loads
# reached 334 ps at FF and 300 at SS (run 030), so it takes both.
export SLEW_REPAIR_MARGIN := 20
SLEW_REPAIR_CORNERS ?= ss

# Stage $(2) from stage $(1)
define slew_repair_stage
$$(BUILD)/$(2).key: $$(BUILD)/$(1).odb FORCE
	$$(call key,$$(BUILD)/$(1).odb $$(CONSTRAINTS)/func.sdc $$(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/mode.tcl \
	  flow/extract.tcl flow/spef.tcl flow/eco_procs.tcl flow/slew_repair.tcl flow/fill.tcl flow/eco_route.tcl flow/eco_route.sh,$$(ROUTE_SETTINGS) \
	  ROUTE_THREADS SLEW_REPAIR_MARGIN $$(if $$(filter-out ss,$$(SLEW_REPAIR_CORNERS)),SLEW_REPAIR_CORNERS))

$$(BUILD)/$(2).odb: $$(BUILD)/$(2).key
	SPEF_DB=$$(BUILD)/$(1).odb SPEF_FILE=$$(BUILD)/$(1).odb.spef \
	  openroad -exit -no_init -no_splash -log $$(BUILD)/$(2)_spef.log flow/spef.tcl
	@rm -f $$(BUILD)/$(2)_pins.txt*
	@: > $$(BUILD)/$(2)_pins.txt
	for corner in $$(SLEW_REPAIR_CORNERS); do for mode in func shift; do \
	  SLEW_REPAIR_STEP=find MODE=$$$$mode SLEW_REPAIR_CORNER=$$$$corner SLEW_REPAIR_SOURCE=$$(BUILD)/$(1).odb \
	    SLEW_REPAIR_PINS=$$(BUILD)/$(2)_pins.txt \
	    openroad -exit -no_init -no_splash -log $$(BUILD)/$(2)_$$$${mode}_$$$$corner.log flow/slew_repair.tcl || exit 1; \
	done; done
	@cat $$(BUILD)/$(2)_pins.txt
	if [ -s $$(BUILD)/$(2)_pins.txt ]; then \
	  SLEW_REPAIR_STEP=edit SLEW_REPAIR_SOURCE=$$(BUILD)/$(1).odb SLEW_REPAIR_PINS=$$(BUILD)/$(2)_pins.txt \
	    SLEW_REPAIR_TARGET=$$(BUILD)/$(2)_edit.odb \
	    openroad -exit -no_init -no_splash -log $$(BUILD)/$(2)_edit.log flow/slew_repair.tcl && \
	  flow/eco_route.sh $$(BUILD)/$(2)_edit.odb $$@; \
	else \
	  cp $$(BUILD)/$(1).odb $$@; \
	fi
endef

$(eval $(call slew_repair_stage,port_hold,slew_repair))

# A second round on the repaired database
# Rerouting the repaired nets and their neighbours can lengthen another net:
# on release 1.2 an OR3x1 in the loader's weight merge reached 345.9 ps at
# SS at sign-off after the round (run 034), where the round had found it
# under 300. The second round finds the pins again on the repaired wires.
$(eval $(call slew_repair_stage,slew_repair,slew_check))

# Input-port setup paths behind hold buffers (flow/port_setup.tcl)
# The endpoints are found at func SS within PORT_SETUP_MARGIN (ps), one
# corner a session as sign-off times them. Where a path runs from the input
# buffer through hold buffers into its first logic cell, that pin moves onto
# the input buffer's output, and the two nets are routed again.
export PORT_SETUP_MARGIN := 10
# Stage $(2) from stage $(1)
define port_setup_stage
$$(BUILD)/$(2).key: $$(BUILD)/$(1).odb FORCE
	$$(call key,$$(BUILD)/$(1).odb $$(CONSTRAINTS)/func.sdc flow/platform.tcl flow/mode.tcl \
	  flow/extract.tcl flow/spef.tcl flow/eco_procs.tcl flow/port_setup.tcl flow/fill.tcl flow/eco_route.tcl flow/eco_route.sh,$$(ROUTE_SETTINGS) \
	  ROUTE_THREADS PORT_SETUP_MARGIN)
$$(BUILD)/$(2).odb: $$(BUILD)/$(2).key
	SPEF_DB=$$(BUILD)/$(1).odb SPEF_FILE=$$(BUILD)/$(1).odb.spef \
	  openroad -exit -no_init -no_splash -log $$(BUILD)/$(2)_spef.log flow/spef.tcl
	PORT_SETUP_STEP=find MODE=func CORNER=ss PORT_SETUP_SOURCE=$$(BUILD)/$(1).odb PORT_SETUP_MOVES=$$(BUILD)/$(2)_moves.txt \
	  openroad -exit -no_init -no_splash -log $$(BUILD)/$(2)_find.log flow/port_setup.tcl
	@cat $$(BUILD)/$(2)_moves.txt
	if [ -s $$(BUILD)/$(2)_moves.txt ]; then \
	  PORT_SETUP_STEP=edit PORT_SETUP_SOURCE=$$(BUILD)/$(1).odb PORT_SETUP_MOVES=$$(BUILD)/$(2)_moves.txt \
	    PORT_SETUP_TARGET=$$(BUILD)/$(2)_edit.odb \
	    openroad -exit -no_init -no_splash -log $$(BUILD)/$(2)_edit.log flow/port_setup.tcl && \
	  flow/eco_route.sh $$(BUILD)/$(2)_edit.odb $$@; \
	else \
	  cp $$(BUILD)/$(1).odb $$@; \
	fi
endef

$(eval $(call port_setup_stage,slew_check,port_setup))

# A third slew round and a second input-port setup round, where a
# configuration names port_setup_2 as its final source. On the derivative
# the second slew round sized the driver of a net of 89 loads up to the
# largest inverter, which left 18 pins at up to 334 ps at FF, and the first
# port-setup move loaded the input buffer that load_dest[0] shares with the
# loader's ready register, whose path through two hold buffers then missed
# by 1.5 ps at SS (sign-off, run 036). The third round copies a driver that
# has no larger size; the second port-setup round finds the path again.
$(eval $(call slew_repair_stage,port_setup,slew_check_2))
$(eval $(call port_setup_stage,slew_check_2,port_setup_2))

# Late port registers (flow/port_late.tcl), where a configuration sets
# PORT_LATE_WINDOW (ps): a port register later than the mean arrival of clk
# by more than that at func SS moves to a nearby leaf of its tree that brings
# it nearer, and both leaf nets are routed again.
export PORT_LATE_REACH := 40

$(BUILD)/port_late.key: $(BUILD)/port_setup.odb FORCE
	$(call key,$(BUILD)/port_setup.odb $(CONSTRAINTS)/func.sdc flow/platform.tcl flow/mode.tcl \
	  flow/extract.tcl flow/spef.tcl flow/eco_procs.tcl flow/port_late.tcl flow/fill.tcl flow/eco_route.tcl flow/eco_route.sh,$(ROUTE_SETTINGS) \
	  ROUTE_THREADS PORT_LATE_WINDOW PORT_LATE_REACH)

$(BUILD)/port_late.odb: $(BUILD)/port_late.key
	@test -n "$(PORT_LATE_WINDOW)" || { echo "PORT_LATE_WINDOW is not set"; exit 1; }
	SPEF_DB=$(BUILD)/port_setup.odb SPEF_FILE=$(BUILD)/port_setup.odb.spef \
	  openroad -exit -no_init -no_splash -log $(BUILD)/port_late_spef.log flow/spef.tcl
	PORT_LATE_STEP=find PORT_LATE_SOURCE=$(BUILD)/port_setup.odb PORT_LATE_MOVES=$(BUILD)/port_late_moves.txt \
	  PORT_LATE_WINDOW=$(PORT_LATE_WINDOW) \
	  openroad -exit -no_init -no_splash -log $(BUILD)/port_late_find.log flow/port_late.tcl
	@cat $(BUILD)/port_late_moves.txt
	if [ -s $(BUILD)/port_late_moves.txt ]; then \
	  PORT_LATE_STEP=edit PORT_LATE_SOURCE=$(BUILD)/port_setup.odb PORT_LATE_MOVES=$(BUILD)/port_late_moves.txt \
	    PORT_LATE_TARGET=$(BUILD)/port_late_edit.odb \
	    openroad -exit -no_init -no_splash -log $(BUILD)/port_late_edit.log flow/port_late.tcl && \
	  flow/eco_route.sh $(BUILD)/port_late_edit.odb $@; \
	else \
	  cp $(BUILD)/port_setup.odb $@; \
	fi

# Listed DRC markers on the routed database (flow/drc_fix.tcl)
# Where a configuration names a marker list in DRC_FIX_MARKERS, each routed
# cut that makes a listed cut-spacing marker gets an obstruction over it, its
# net is routed again around it, and the obstructions go. The detailed router
# does not model the corner spacing of two V1 cuts with M2 end caps
# (V1.S.2), which a routed cut next to a cell's own V1 can break.
export DRC_FIX_REACH := 0.005
DRC_FIX_FROM ?= port_setup

$(BUILD)/drc_fix.key: $(BUILD)/$(DRC_FIX_FROM).odb FORCE
	$(call key,$(BUILD)/$(DRC_FIX_FROM).odb $(DRC_FIX_MARKERS) flow/platform.tcl flow/mode.tcl flow/drc_fix.tcl \
	  flow/fill.tcl flow/eco_route.tcl flow/eco_route.sh,$(ROUTE_SETTINGS) ROUTE_THREADS DRC_FIX_REACH)

$(BUILD)/drc_fix.odb: $(BUILD)/drc_fix.key
	@test -f "$(DRC_FIX_MARKERS)" || { echo "DRC_FIX_MARKERS ($(DRC_FIX_MARKERS)) does not exist"; exit 1; }
	DRC_FIX_STEP=mark DRC_FIX_SOURCE=$(BUILD)/$(DRC_FIX_FROM).odb DRC_FIX_MARKERS=$(DRC_FIX_MARKERS) \
	  DRC_FIX_TARGET=$(BUILD)/drc_fix_mark.odb \
	  openroad -exit -no_init -no_splash -log $(BUILD)/drc_fix_mark.log flow/drc_fix.tcl
	flow/eco_route.sh $(BUILD)/drc_fix_mark.odb $(BUILD)/drc_fix_route.odb
	DRC_FIX_STEP=clear DRC_FIX_SOURCE=$(BUILD)/drc_fix_route.odb DRC_FIX_MARKERS=$(DRC_FIX_MARKERS) \
	  DRC_FIX_TARGET=$@ openroad -exit -no_init -no_splash -log $(BUILD)/drc_fix_clear.log flow/drc_fix.tcl

# Bad marker lists (tests/drc_fix), each of which the stage must refuse,
# on the database DRC_FIX_BAD_DB (release 1.2's by default), and a clear step
# on a marked database that was not routed again, which must stop
DRC_FIX_BAD_DB ?= $(BUILD)/eco/port_setup.odb
# A database marked but not routed again, whose cut still lies at the marker
DRC_FIX_BAD_MARKED ?= $(BUILD)/eco/drc_fix_mark.odb

.PHONY: drc-fix-bad
drc-fix-bad:
	@test -f $(DRC_FIX_BAD_DB) || { echo "$(DRC_FIX_BAD_DB) does not exist"; exit 1; }
	@mkdir -p $(BUILD)/drc_fix_bad
	@status=0; \
	for case in tests/drc_fix/*.txt; do \
	  name=$$(basename $$case .txt); \
	  if DRC_FIX_STEP=mark DRC_FIX_SOURCE=$(DRC_FIX_BAD_DB) DRC_FIX_MARKERS=$$case \
	    DRC_FIX_TARGET=$(BUILD)/drc_fix_bad/$$name.odb BUILD=$(BUILD)/drc_fix_bad \
	    openroad -exit -no_init -no_splash -log $(BUILD)/drc_fix_bad/$$name.log flow/drc_fix.tcl > $(BUILD)/drc_fix_bad/$$name.out 2>&1; then \
	    echo "FAIL drc-fix stage took $$case"; status=1; \
	  else \
	    echo "ok   drc-fix stage refused $$case: $$(grep -h "^Error" $(BUILD)/drc_fix_bad/$$name.out | head -1)"; \
	  fi; \
	done; \
	if DRC_FIX_STEP=clear DRC_FIX_SOURCE=$(DRC_FIX_BAD_MARKED) DRC_FIX_MARKERS=flow/drc_markers/lahore_sce.txt \
	  DRC_FIX_TARGET=$(BUILD)/drc_fix_bad/unrouted.odb BUILD=$(BUILD)/drc_fix_bad \
	  openroad -exit -no_init -no_splash -log $(BUILD)/drc_fix_bad/unrouted.log flow/drc_fix.tcl > $(BUILD)/drc_fix_bad/unrouted.out 2>&1; then \
	  echo "FAIL drc-fix stage cleared $(DRC_FIX_BAD_MARKED), whose cut still lies at the marker"; status=1; \
	else \
	  echo "ok   drc-fix stage refused to clear $(DRC_FIX_BAD_MARKED): $$(grep -h "^Error" $(BUILD)/drc_fix_bad/unrouted.out | head -1)"; \
	fi; \
	exit $$status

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

# Sign-off of release 1.3, closed and recovered
# The drop-in check compares it with release 1.2's database, which must have
# been built, as for the grade.
R13_CHECKS := scan-sim reset-sim insertion clock-report vt-mix utilization reset-assert-check weight-tail-netlist

.PHONY: signoff-r13-closed signoff-r13-vt
signoff-r13-closed: $(R13)/design.json
	@test -f $(ECO)/final.odb || { echo "release 1.2's database $(ECO)/final.odb does not exist"; exit 1; }
	$(R13_MAKE) gds
	@mkdir -p $(R13)/reports
	@: > $(R13)/reports/own_checks.txt
	@$(call own_checks,$(R13)/reports/own_checks.txt,$(R13_CHECKS) spare-report,$(R13_MAKE) -o $(R13)/final.odb \
	  SCAN_DB=$(R13)/final.odb INSERTION_STAGE=final LAYOUT_DB=$(R13)/final.odb RVT_FLOOR=0 SPARE_DB=$(R13)/final.odb \
	  WEIGHT_TAIL_NETLIST=$(R13)/final.v WEIGHT_TAIL_COLUMNS=2)
	@$(call own_checks,$(R13)/reports/own_checks.txt,gate-enable-check,$(MAKE) --no-print-directory \
	  GATE_CHECK_NETLIST="$(R13)/synth.v $(R13)/final.v" GATE_CHECK_REPORTS=$(R13)/reports)
	@$(call own_checks,$(R13)/reports/own_checks.txt,spare-report-bad,$(MAKE) --no-print-directory SPARE_DB=$(R13)/final.odb)
	@$(call own_checks,$(R13)/reports/own_checks.txt,store-sim store-sim-bad start-taken-proof,$(MAKE) --no-print-directory)
	$(call own_verdict,$(R13)/reports/own_checks.txt,signoff/lahore_sce_13.toml)

signoff-r13-vt: r13-recovery
	@: > $(R13)/recovered/reports/own_checks.txt
	@$(call own_checks,$(R13)/recovered/reports/own_checks.txt,$(R13_CHECKS) spare-report,$(R13_MAKE) BUILD=$(R13)/recovered \
	  -o $(R13)/recovered/final.odb SCAN_DB=$(R13)/recovered/final.odb SCAN_LIST=$(R13)/scan_chains.txt \
	  INSERTION_STAGE=final SPARE_DB=$(R13)/recovered/final.odb SPARE_SCAN_LIST=$(R13)/scan_chains.txt \
	  WEIGHT_TAIL_NETLIST=$(R13)/recovered/final.v WEIGHT_TAIL_COLUMNS=2)
	$(call own_verdict,$(R13)/recovered/reports/own_checks.txt,signoff/lahore_sce_13_vt.toml)

# Both verdicts are given even when the first one fails.
.PHONY: signoff-r13
signoff-r13:
	@status=0; \
	$(MAKE) --no-print-directory signoff-r13-closed || status=1; \
	$(MAKE) --no-print-directory signoff-r13-vt || status=1; \
	exit $$status

# Occupancy words as stored
# The sign-off bench may not look inside the block, and at the ports it
# cannot tell lanes 0 to 5 apart, so a wrapper of the bench reads the
# occupancy macros' contents in the PERR_LANE and parity tests. STORE_SOURCES
# names another patched copy, as store-sim-bad does.
STORE_SOURCES ?= $(R13_SOURCES)
STORE_SIM = $(STORE_SOURCES)/../store_sim

.PHONY: store-sim store-sim-bad
store-sim: $(R13)/design.json
	verilator --binary --timing -O1 -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module lahore_sce_store_tb \
	  -Mdir $(STORE_SIM) -I$(STORE_SOURCES)/tb $(STORE_SOURCES)/tb/lahore_sce_tb_pkg.sv tests/reset/kit_cells.v \
	  tests/scan/clock_gate.v $(addprefix $(STORE_SOURCES)/,$(RTL_FILES)) $(wildcard $(STORE_SOURCES)/tb/macros/*.v) \
	  $(STORE_SOURCES)/tb/lahore_sce_tb.sv $(STORE_SOURCES)/tb/lahore_sce_store_tb.sv \
	  > $(STORE_SIM).log 2>&1 || { tail -20 $(STORE_SIM).log; exit 1; }
	@status=0; for test in perr_lane parity; do \
	  $(STORE_SIM)/Vlahore_sce_store_tb +test=$$test > $(STORE_SIM)_$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(STORE_SIM)_$$test.log; then echo "store-sim $$test: pass"; \
	  else grep -m 5 MISMATCH $(STORE_SIM)_$$test.log; echo "store-sim $$test: fail"; status=1; fi; \
	done; exit $$status

# Release 1.2's RTL under release 1.3's bench, which the check must fail
store-sim-bad: $(R13)/design.json
	rm -rf $(R13)/store_bad
	mkdir -p $(R13)/store_bad/src
	cp -r rtl tb $(R13)/store_bad/src
	for patch in $(ECO_PATCHES) eco/bench_1.3.patch; do patch -s -p1 -d $(R13)/store_bad/src < $$patch || exit 1; done
	@if $(MAKE) --no-print-directory store-sim STORE_SOURCES=$(R13)/store_bad/src; then \
	  echo "store-sim passed release 1.2's RTL"; exit 1; \
	else \
	  echo "store-sim fails release 1.2's RTL, as it must"; \
	fi

# Mutant 94 of lahore_control (~rst stuck at 1 in start_taken's next state),
# proved equivalent at the ports on release 1.2's and release 1.3's RTL. The
# task 'visible' sets the same point stuck at 0, which the proof must catch.
.PHONY: start-taken-proof
start-taken-proof: $(ECO)/design.json $(R13)/design.json
	@test "$(BUILD)" = build || { echo "tests/start_taken/start_taken.sby reads the sources under build/"; exit 1; }
	sby -f --prefix $(BUILD)/start_taken/start_taken tests/start_taken/start_taken.sby

# Record of the base's leakage recovery, for make r13-leakage-report RUN=NNN
.PHONY: r13-leakage-report
r13-leakage-report:
	@test -n "$(RUN)" || { echo "give the run's number, as in make r13-leakage-report RUN=025"; exit 1; }
	tclsh eco/leakage_report.tcl $(R13)/recovered $(RUN) $(COMMIT) runs/leakage_13.rst r13-leakage-report

# Hand-off views of release 1.3, from its recovered database
# Its LEF is checked against release 1.2's, which make views writes.
R13_VIEWS = $(R13_MAKE) RECOVERY_BASE=$(R13) VIEWS_SCAN_LIST=$(R13)/scan_chains.txt \
  VIEWS_REFERENCE_LEF=$(abspath $(BUILD)/views/$(TOP).lef)

.PHONY: r13-views r13-views-check r13-views-check-bad r13-model-arcs
r13-views: $(R13)/design.json
	$(R13_VIEWS) views

r13-views-check r13-views-check-bad: r13-%:
	@test -f $(BUILD)/views/$(TOP).lef || { echo "release 1.2's LEF $(BUILD)/views/$(TOP).lef does not exist, run make views"; exit 1; }
	$(R13_VIEWS) $*

r13-model-arcs:
	$(R13_VIEWS) model-arcs MODEL_ARCS=doc/model_arcs_13.rst
