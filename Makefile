# Lahore-SCE implementation flow

TOP := lahore_sce
BUILD ?= build
REPORTS = $(BUILD)/reports
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

CONSTRAINTS ?= constraints

export TOP BUILD PLATFORM_DIR RTL_FILES CONSTRAINTS

# Shared settings
export MACROS := fakeram_256x64 fakeram_256x128 fakeram7_64x256
export CLOCK_PERIOD := 937.5
export COLUMNS ?= 2
export THREADS := 4

# Synthesis
export SYNTH_VT := LVT
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD := 3.898
export TIEHI := TIEHIx1_ASAP7_75t_L H
export TIELO := TIELOx1_ASAP7_75t_L L
export PASS_BUFFER := BUFx2_ASAP7_75t_L A Y

# Floorplan
export UTILIZATION := 0.54
export ASPECT := 1.3
export CORE_MARGIN := 2.16
export MACRO_HALO := 2

# Routing
export SIGNAL_TOP_LAYER := M7

# Placement and repair
export PLACE_VT := LVT RVT SLVT
export PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL*
export SLVT_CAP := 0.35
export PLACE_DENSITY := 0.60
export SCAN_CHAINS := 8

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn global_place place cts global_route insertion ci-flow check clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb $(REPORTS)/check_floorplan_place.txt
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
ci-flow: $(BUILD)/global_place.odb $(REPORTS)/check_floorplan_global_place.txt

# Stage keys
# A key holds the hashes of a stage's inputs and settings, and is rewritten only
# when they change, so a stage reruns when its inputs' content changed.
define key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's| .*/| |'; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

SYNTH_SETTINGS := TOP RTL_FILES MACROS CLOCK_PERIOD COLUMNS SYNTH_VT DONT_USE ABC_DRIVER ABC_LOAD TIEHI TIELO PASS_BUFFER

$(BUILD)/synth.key: FORCE
	$(call key,$(RTL_FILES) flow/synth.tcl flow/abc.sh,$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(BUILD)/synth.key
	@mkdir -p $(REPORTS)
	yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl

FLOORPLAN_SETTINGS := TOP MACROS THREADS UTILIZATION ASPECT CORE_MARGIN MACRO_HALO PLACE_VT PLACE_DONT_USE CORE_SIZE

$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call key,$(BUILD)/synth.v $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	openroad -exit -no_init -no_splash -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.key: $(BUILD)/floorplan.odb FORCE
	$(call key,$(BUILD)/floorplan.odb $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/pdn.tcl,$(FLOORPLAN_SETTINGS))

$(BUILD)/pdn.odb: $(BUILD)/pdn.key
	openroad -exit -no_init -no_splash -log $(BUILD)/pdn.log flow/pdn.tcl

PLACE_SETTINGS := $(FLOORPLAN_SETTINGS) PLACE_DENSITY SCAN_CHAINS SLVT_CAP

# A build with spare cells places them by GLOBAL_PLACE_SCRIPT, which sources
# the files of GLOBAL_PLACE_FILES as well.
GLOBAL_PLACE_SCRIPT ?= flow/global_place.tcl
GLOBAL_PLACE_FILES ?=

$(BUILD)/global_place.key: $(BUILD)/pdn.odb FORCE
	$(call key,$(BUILD)/pdn.odb $(REPORTS)/hierarchy.tsv $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl $(GLOBAL_PLACE_SCRIPT) $(GLOBAL_PLACE_FILES) flow/scan.tcl flow/check_constraints.tcl,$(PLACE_SETTINGS) $(if $(SPARE_GRID),SPARE_GRID))

$(BUILD)/global_place.odb: $(BUILD)/global_place.key
	openroad -exit -no_init -no_splash -log $(BUILD)/global_place.log $(GLOBAL_PLACE_SCRIPT)
	MODE=func openroad -exit -no_init -no_splash -log $(BUILD)/check_func.log flow/check_constraints.tcl
	MODE=shift openroad -exit -no_init -no_splash -log $(BUILD)/check_shift.log flow/check_constraints.tcl

$(BUILD)/place.key: $(BUILD)/global_place.odb FORCE
	$(call key,$(BUILD)/global_place.odb $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/place.tcl flow/report.tcl,$(PLACE_SETTINGS) $(if $(PLACE_REBUFFER),PLACE_REBUFFER))

$(BUILD)/place.odb: $(BUILD)/place.key
	openroad -exit -no_init -no_splash -log $(BUILD)/place.log flow/place.tcl

# Port registers more than PORT_CLOCK_WINDOW (ps, placement estimate at SS)
# early on the mean clk arrival get a delay buffer on their clock.
export PORT_CLOCK_WINDOW := 30

# Clock nets whose slowest sink exceeds CLOCK_SLEW_BOUND (ps, placement
# estimate at TT) are split. The estimate read up to 1.28 times low against
# the routed transition on run 012's slow leaves, so 38 ps keeps the routed
# pins near 50 ps (doc/plan.rst, clock tree). After global routing the bound
# is CLOCK_SLEW_BOUND_ROUTED on the global-route estimate, which never read
# more than 1.02 times low.
export CLOCK_SLEW_BOUND := 38
export CLOCK_SLEW_BOUND_ROUTED := 49

# A clock gate whose latest register arrives after CLOCK_GATE_LATE (ps,
# placement estimate at SS) moves onto the trunk's second level. The estimate
# read about 1.09 times the routed insertion of run 012, so 360 keeps 330 ps
# routed.
export CLOCK_GATE_LATE := 360

$(BUILD)/cts.key: $(BUILD)/place.odb FORCE
	$(call key,$(BUILD)/place.odb $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/mode.tcl flow/cts.tcl flow/clock_split.tcl flow/port_clock.tcl flow/cts_repair.tcl flow/report.tcl flow/scan_enable_check.tcl flow/hold_census.tcl \
	  $(if $(SCAN_REORDER),flow/scan_reorder.tcl) $(if $(CLOCK_GATES_REPEATERS),flow/clock_gate_repeaters.tcl),$(PLACE_SETTINGS) \
	  PORT_CLOCK_WINDOW CLOCK_SLEW_BOUND CLOCK_GATE_LATE CLOCK_GATES_EARLY $(if $(CLOCK_REGISTER_ROOT),CLOCK_REGISTER_ROOT) \
	  $(if $(CLOCK_GATES_ROOT),CLOCK_GATES_ROOT) $(if $(SCAN_REORDER),SCAN_REORDER) $(if $(CLOCK_GATES_REPEATERS),CLOCK_GATES_REPEATERS))

# With SCAN_REORDER the chains are stitched again on the built tree, and the
# list of that order (scan_chains_tree.txt) is the one read from then on.
SCAN_CHAIN_LIST = scan_chains$(if $(SCAN_REORDER),_tree).txt

$(BUILD)/clock_tree.odb: $(BUILD)/cts.key
	openroad -exit -no_init -no_splash -log $(BUILD)/cts.log flow/cts.tcl
	$(if $(CLOCK_GATES_REPEATERS),openroad -exit -no_init -no_splash -log $(BUILD)/clock_gate_repeaters.log flow/clock_gate_repeaters.tcl)
	CLOCK_SPLIT_STAGE=clock_tree openroad -exit -no_init -no_splash -log $(BUILD)/clock_split.log flow/clock_split.tcl
	openroad -exit -no_init -no_splash -log $(BUILD)/port_clock.log flow/port_clock.tcl
	$(if $(SCAN_REORDER),openroad -exit -no_init -no_splash -log $(BUILD)/scan_reorder.log flow/scan_reorder.tcl)

$(BUILD)/cts.odb: $(BUILD)/clock_tree.odb
	MODE=func openroad -exit -no_init -no_splash -log $(BUILD)/cts_repair_func.log flow/cts_repair.tcl
	MODE=shift openroad -exit -no_init -no_splash -log $(BUILD)/cts_repair_shift.log flow/cts_repair.tcl
	MODE=shift SCAN_ENABLE_DB=$@ openroad -exit -no_init -no_splash -log $(BUILD)/scan_enable_check.log flow/scan_enable_check.tcl \
	  || { mv $@ $(BUILD)/cts_failed.odb; exit 1; }
	HOLD_CENSUS_DB=$@ openroad -exit -no_init -no_splash -log $(BUILD)/hold_census.log flow/hold_census.tcl \
	  || { mv $@ $(BUILD)/cts_failed.odb; exit 1; }

ROUTE_SETTINGS := $(PLACE_SETTINGS) SIGNAL_TOP_LAYER CLOCK_NDR $(if $(ECO_ACCESS_ROWS),ECO_ACCESS_ROWS)

$(BUILD)/global_route.key: $(BUILD)/cts.odb FORCE
	$(call key,$(BUILD)/cts.odb $(CONSTRAINTS)/func.sdc flow/platform.tcl flow/mode.tcl flow/global_route.tcl flow/clock_split.tcl flow/report.tcl \
	  $(if $(PORT_CLOCK_ROUTED),flow/port_clock.tcl),$(ROUTE_SETTINGS) CLOCK_SLEW_BOUND_ROUTED $(if $(PORT_CLOCK_ROUTED),PORT_CLOCK_ROUTED))

# With PORT_CLOCK_ROUTED the port registers are balanced again on the global
# routes (flow/port_clock.tcl).
$(BUILD)/global_route.odb: $(BUILD)/global_route.key
	openroad -exit -no_init -no_splash -log $(BUILD)/global_route.log flow/global_route.tcl
	CLOCK_SPLIT_STAGE=global_route openroad -exit -no_init -no_splash -log $(BUILD)/clock_split_global_route.log flow/clock_split.tcl
	$(if $(PORT_CLOCK_ROUTED),PORT_CLOCK_STAGE=global_route openroad -exit -no_init -no_splash -log $(BUILD)/port_clock_global_route.log flow/port_clock.tcl)

# Detailed routing
# The router's result depends on its thread count, which is pinned here.
export ROUTE_THREADS := 8

$(BUILD)/route.key: $(BUILD)/global_route.odb FORCE
	$(call key,$(BUILD)/global_route.odb flow/platform.tcl flow/mode.tcl flow/fill.tcl flow/detailed_route.tcl,$(ROUTE_SETTINGS) ROUTE_THREADS)

$(BUILD)/route.odb: $(BUILD)/route.key
	openroad -exit -no_init -no_splash -log $(BUILD)/route.log flow/detailed_route.tcl

# Timing ECO on the routed database, shift and then func, then the changed nets
# routed again
$(BUILD)/eco.key: $(BUILD)/route.odb FORCE
	$(call key,$(BUILD)/route.odb $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/mode.tcl flow/extract.tcl flow/fill.tcl flow/spef.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/report.tcl,$(ROUTE_SETTINGS) ROUTE_THREADS)

$(BUILD)/eco.odb: $(BUILD)/eco.key
	SPEF_DB=$(BUILD)/route.odb SPEF_FILE=$(BUILD)/route.odb.spef \
	  openroad -exit -no_init -no_splash -log $(BUILD)/eco_spef_route.log flow/spef.tcl
	MODE=shift ECO_SOURCE=$(BUILD)/route.odb ECO_TARGET=$(BUILD)/eco_shift.odb \
	  openroad -exit -no_init -no_splash -log $(BUILD)/eco_shift.log flow/eco.tcl
	SPEF_DB=$(BUILD)/eco_shift.odb SPEF_FILE=$(BUILD)/eco_shift.odb.spef \
	  openroad -exit -no_init -no_splash -log $(BUILD)/eco_spef_shift.log flow/spef.tcl
	MODE=func ECO_SOURCE=$(BUILD)/eco_shift.odb ECO_TARGET=$(BUILD)/eco_func.odb \
	  openroad -exit -no_init -no_splash -log $(BUILD)/eco_func.log flow/eco.tcl
	flow/eco_route.sh $(BUILD)/eco_func.odb $@

# Setup ECO by threshold voltage, on the routed result
export VT_ECO_MARGIN := 10

$(BUILD)/vt_eco.key: $(BUILD)/eco.odb FORCE
	$(call key,$(BUILD)/eco.odb $(CONSTRAINTS)/func.sdc flow/platform.tcl flow/mode.tcl flow/extract.tcl flow/vt_eco.tcl flow/vt_apply.tcl flow/report.tcl,$(ROUTE_SETTINGS) VT_ECO_MARGIN)

$(BUILD)/vt_eco.odb: $(BUILD)/vt_eco.key
	VT_ECO_SOURCE=$(BUILD)/eco.odb VT_ECO_SWAPS=$(BUILD)/vt_eco_swaps.txt \
	  openroad -exit -no_init -no_splash -log $(BUILD)/vt_eco.log flow/vt_eco.tcl
	VT_ECO_SOURCE=$(BUILD)/eco.odb VT_ECO_SWAPS=$(BUILD)/vt_eco_swaps.txt VT_ECO_TARGET=$@ \
	  openroad -exit -no_init -no_splash -log $(BUILD)/vt_apply.log flow/vt_apply.tcl

# Final views of the closed database
# Release 1.2 is built by these stages in $(ECO) (flow/release12.mk), and the
# leakage recovery (eco/recovery.mk) works on its result in $(RECOVERED).
ECO := $(BUILD)/eco
RECOVERY_BASE ?= $(ECO)
RECOVERED := $(RECOVERY_BASE)/recovered
export FINAL_SOURCE ?= $(BUILD)/vt_eco.odb

$(BUILD)/final.key: $(FINAL_SOURCE) FORCE
	$(call key,$(FINAL_SOURCE) flow/platform.tcl flow/final.tcl,FINAL_SOURCE)

$(BUILD)/final.odb: $(BUILD)/final.key
	openroad -exit -no_init -no_splash -log $(BUILD)/final.log flow/final.tcl

# GDS
# The KLayout technology gives the LEF paths relative to the DEF's folder, so
# each folder with a DEF gets its own. The SRAM abstracts have no layout, so
# their cells stay empty. Every other warning stops the stage, since a lost via
# or cell shows only as a warning.
GDS_FILES = $(foreach vt,$(PLACE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(PLACE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
            $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(BUILD)/klayout.lyt $(RECOVERED)/klayout.lyt: %/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $*
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(abspath $*)

$(BUILD)/final.gds $(RECOVERED)/final.gds: %/final.gds: %/final.odb %/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$*/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ -rd tech_file=$*/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $*/gds.log 2>&1 || { tail -20 $*/gds.log; exit 1; }
	@if grep -i warn $*/gds.log | grep -v -e 'DEF UNITS does not match reader DBU' -e 'Matches GDS_ALLOW_EMPTY'; then \
	  echo "GDS streamed with warnings"; exit 1; fi

.PHONY: route eco vt-eco final gds final-timing
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
vt-eco: $(BUILD)/vt_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Timing on extracted parasitics, one mode a session
final-timing: $(BUILD)/final.odb
	MODE=func openroad -exit -no_init -no_splash -log $(BUILD)/final_timing_func.log flow/final_timing.tcl
	MODE=shift openroad -exit -no_init -no_splash -log $(BUILD)/final_timing_shift.log flow/final_timing.tcl

# Insertion delay at SS, checked on every call
export INSERTION_LIMIT_CLK ?= 350
export INSERTION_LIMIT_REG_CLK ?= 420

# INSERTION_STAGE=clock_tree measures the tree before repair.
INSERTION_STAGE ?= global_route

insertion: $(BUILD)/$(INSERTION_STAGE).odb
	INSERTION_DB=$< openroad -exit -no_init -no_splash -log $(BUILD)/insertion.log flow/insertion_delay.tcl

# Hold buffers of the final database by session and mode, run on every call
# The log goes beside the report, so a build folder can be read without writing to it.
.PHONY: hold-report
hold-report:
	@mkdir -p $(REPORTS)
	HOLD_REPORT=$(REPORTS)/hold_report.txt \
	  openroad -exit -no_init -no_splash -log $(REPORTS)/hold_report.log flow/hold_report.tcl

# Clock tree report of one stage, run on every call
# STAGE=cts or global_route reads the tree on estimated wires.
STAGE ?= final
CLOCK_REPORT_DB ?= $(BUILD)/$(STAGE).odb
export CLOCK_PIN_BUDGET_TT ?= 50
export CLOCK_PIN_BUDGET_SS ?= 65

.PHONY: clock-report
clock-report:
	@test -f $(CLOCK_REPORT_DB) || { echo "$(CLOCK_REPORT_DB) does not exist"; exit 1; }
	@mkdir -p $(REPORTS)
	CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT=$(REPORTS)/clock_$(STAGE).txt \
	  openroad -exit -no_init -no_splash -log $(BUILD)/clock_$(STAGE).log flow/clock_report.tcl

# Floorplan and scan rules
$(REPORTS)/check_floorplan_%.txt: $(BUILD)/%.odb $(BUILD)/floorplan.odb flow/check_floorplan.tcl signoff/lahore_sce.limits.toml
	CHECK_DB=$< CHECK_REPORT=$@ openroad -exit -no_init -no_splash -log $(BUILD)/check_floorplan_$*.log flow/check_floorplan.tcl

check: $(REPORTS)/check_floorplan_place.txt

clean:
	rm -rf $(BUILD)/*

FORCE:

# Continuous integration
# Release 1.2's checks run here while the grade, release 1.3 and the
# four-column derivative run beside them, each into a log of its own that is
# printed when it ends. Every group's verdict counts. Then the chip library
# check runs on release 1.3's and the derivative's global placements.
CI_GROUPS := ci-grade ci-r13 ci-c4

.PHONY: ci ci-main $(CI_GROUPS)
ci:
	python3 -m pytest -q model
	@mkdir -p $(BUILD)/ci
	@status=0; pids=""; \
	for group in $(CI_GROUPS); do \
	  $(MAKE) --no-print-directory $$group > $(BUILD)/ci/$$group.log 2>&1 & pids="$$pids $$!"; \
	done; \
	$(MAKE) --no-print-directory ci-main || status=1; \
	set -- $(CI_GROUPS); \
	for pid in $$pids; do \
	  if wait $$pid; then echo "$$1 passed"; else echo "$$1 failed"; status=1; fi; \
	  cat $(BUILD)/ci/$$1.log; shift; \
	done; \
	$(MAKE) --no-print-directory c4-early-library || status=1; \
	exit $$status

ci-main:
	$(MAKE) eco-sources
	signoff run signoff/lahore_sce.toml --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) r12-ci-flow
	signoff run signoff/lahore_sce.toml --early $(ECO)/global_place.odb -j 8
	$(MAKE) weight-tail-sim
	$(MAKE) weight-tail-sim-bad

ci-grade:
	$(MAKE) g1200-sources
	signoff run signoff/lahore_sce_1200.toml --only lock,design -j 4
	signoff run signoff/lahore_sce_1200_vt.toml --only lock,design -j 4
	$(MAKE) g1200-ci-flow
	signoff run signoff/lahore_sce_1200.toml --early $(G1200)/global_place.odb -j 4

ci-r13:
	$(MAKE) r13-sources
	signoff run signoff/lahore_sce_13.toml --only lock,design,bench -j 4
	signoff run signoff/lahore_sce_13_vt.toml --only lock,design -j 4
	$(MAKE) r13-ci-flow
	signoff run signoff/lahore_sce_13.toml --early $(R13)/global_place.odb -j 4
	$(MAKE) store-sim

ci-c4:
	$(MAKE) c4-sources
	signoff run signoff/lahore_sce_c4.toml --only lock,design,bench -j 4
	signoff run signoff/lahore_sce_c4_vt.toml --only lock,design -j 4
	$(MAKE) c4-ci-flow
	signoff run signoff/lahore_sce_c4.toml --early $(C4)/global_place.odb -j 4
	$(MAKE) c4-cycle-check
	$(MAKE) c4-mutant-proof
	$(MAKE) ci-c4lp

# Layout picture of the placed database
.PHONY: picture
picture: $(BUILD)/place.odb
	echo "read_db $(BUILD)/place.odb; write_def $(BUILD)/place.def" > $(BUILD)/picture.tcl
	openroad -exit -no_init -no_splash $(BUILD)/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(BUILD)/place.def $(REPORTS)/placement.png

.PHONY: picture-final picture-plan picture-clock picture-units
picture-final: $(BUILD)/final.gds
	$(PYTHON_EXE) flow/picture.py $< $(REPORTS)/final.png

# Macros by instance name, the standard-cell area and the pins of the final DEF
picture-plan: $(BUILD)/final.odb
	$(PYTHON_EXE) flow/picture.py --plan $(BUILD)/final.def $(REPORTS)/plan.png

# Standard cells of the final DEF by unit, over the macros
picture-units: $(BUILD)/final.odb
	$(PYTHON_EXE) flow/picture.py --units $(BUILD)/final.def $(REPORTS)/units.png

# Clock nets of the final database by class, drawn over the macros and cells
picture-clock: $(BUILD)/final.odb
	CLOCK_NETS_DB=$< CLOCK_NETS=$(BUILD)/clock_nets.txt openroad -exit -no_init -no_splash -log $(BUILD)/clock_nets.log flow/clock_nets.tcl
	$(PYTHON_EXE) flow/picture.py --clock $(BUILD)/final.def $(BUILD)/clock_nets.txt $(REPORTS)/clock.png

# Scan shift simulation of the placed netlist
SCAN_DB ?= $(BUILD)/place.odb
SCAN_LIST ?= $(dir $(SCAN_DB))$(SCAN_CHAIN_LIST)
SCAN_LIBS = $(foreach vt,$(PLACE_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_*.lib*))) \
            $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: scan-sim
scan-sim: $(BUILD)/scan_sim/Vscan_tb $(SCAN_LIST)
	$< $$(awk '$$3 ~ /^scan_out/ {printf " +length%s=%s +inversions%s=%s", $$1, $$2, $$1, $$4}' $(SCAN_LIST))

$(BUILD)/scan_netlist.v: $(SCAN_DB)
	@mkdir -p $(BUILD)
	echo "read_db $<; write_verilog $@" > $(BUILD)/scan_netlist.tcl
	openroad -exit -no_init -no_splash $(BUILD)/scan_netlist.tcl

$(BUILD)/scan_cells.v: $(BUILD)/scan_netlist.v tests/scan/cell_models.py
	python3 tests/scan/cell_models.py $< $@ $(SCAN_LIBS) --skip ICGx1_ASAP7_75t_R ICGx8DC_ASAP7_75t_L DLLx1_ASAP7_75t_R

$(BUILD)/scan_sim/Vscan_tb: tests/scan/scan_tb.sv tests/scan/clock_gate.v tests/scan/lockup_latch.v $(BUILD)/scan_cells.v $(BUILD)/scan_netlist.v
	verilator --binary --timing -O1 -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module scan_tb -Mdir $(BUILD)/scan_sim $^ > $(BUILD)/scan_verilator.log 2>&1 || { tail -20 $(BUILD)/scan_verilator.log; exit 1; }

# Reset simulation of the RTL from an unknown state
.PHONY: reset-sim
reset-sim:
	@mkdir -p $(BUILD)
	iverilog -g2012 -s reset_tb -o $(BUILD)/reset_sim.vvp tb/lahore_sce_tb_pkg.sv tests/reset/reset_tb.sv tests/reset/kit_cells.v tests/scan/clock_gate.v \
	  $(RTL_FILES) $(wildcard tb/macros/*.v) > $(BUILD)/reset_sim_compile.log 2>&1 || { cat $(BUILD)/reset_sim_compile.log; exit 1; }
	vvp -n $(BUILD)/reset_sim.vvp

include flow/layout_reports.mk
include flow/release12.mk
include eco/recovery.mk
include flow/views.mk
include flow/grade.mk
include flow/release13.mk
include flow/c4.mk
include flow/c4_views.mk
include flow/c4_mutants.mk
include flow/pictures_c4.mk
include flow/c4lp.mk
include flow/reset_assert.mk
include flow/weight_tail.mk

# Full sign-off
# Every stage is rebuilt as needed: release 1.2's closed database and its
# leakage recovery. Our own layout checks run on the closed database and the
# sign-off command judges it; then the recovered database is judged the same
# way (make signoff-vt). A miss of our own checks must stand in signoff/pending
# under its name. The closed database is held to the SLVT cap alone: the RVT
# floor is the recovery's target and is judged on the recovered database. Each
# check runs in a make of its own on the layout's folder, with the database
# taken as built (-o).
OWN_CHECKS := scan-sim reset-sim insertion clock-report vt-mix utilization reset-assert-check weight-tail-netlist
SIGNOFF_CORES ?= 8

# Own checks into the report $(1): the checks $(2), each run by the make $(3)
define own_checks
	for check in $(2); do \
	  if $(3) $$check; then \
	    echo "$$check pass" >> $(1); \
	  elif grep -q "^$$check " signoff/pending; then \
	    echo "$$check fail (pending)" >> $(1); \
	  else \
	    echo "$$check fail" >> $(1); \
	  fi; \
	done
endef

# A sign-off run, then the verdict of the own checks in the report $(1)
define own_verdict
	@cat $(1)
	@status=0; \
	signoff run $(2) -D build=$(BUILD) --out $(BUILD)/signoff/$(basename $(notdir $(2))) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	if grep -q ' fail$$' $(1); then echo "own checks failed, see $(1)"; status=1; fi; \
	exit $$status
endef

.PHONY: signoff signoff-closed
signoff-closed: $(ECO)/design.json
	$(R12_MAKE) gds
	@mkdir -p $(ECO)/reports
	@: > $(ECO)/reports/own_checks.txt
	@$(call own_checks,$(ECO)/reports/own_checks.txt,$(OWN_CHECKS),$(MAKE) --no-print-directory BUILD=$(ECO) \
	  -o $(ECO)/final.odb SCAN_DB=$(ECO)/final.odb SCAN_LIST=$(ECO)/scan_chains.txt INSERTION_STAGE=final \
	  RTL_FILES="$(ECO_RTL_FILES)" LAYOUT_DB=$(ECO)/final.odb RVT_FLOOR=0 RESET_ASSERT_DB=$(ECO)/final.odb \
	  WEIGHT_TAIL_NETLIST=$(ECO)/final.v WEIGHT_TAIL_COLUMNS=2)
	@$(call own_checks,$(ECO)/reports/own_checks.txt,gate-enable-check gate-enable-check-bad,$(MAKE) --no-print-directory)
	$(call own_verdict,$(ECO)/reports/own_checks.txt,signoff/lahore_sce.toml)

# Every verdict is given even when an earlier one fails. The grade's layout,
# release 1.3's and the four-column derivative's are built beside release
# 1.2's, and each is judged once release 1.2's database, which the drop-in
# checks read, is there. The views of all four and their checks come last,
# the derivative's against release 1.3's.
# (layout, sign-off, folder): one such job in the background
define beside_release
	{ $(MAKE) --no-print-directory $(1) > $(3)/layout.log 2>&1 || { tail -20 $(3)/layout.log; exit 1; }; \
	  while [ ! -e $(BUILD)/release_built ]; do \
	    [ -e $(BUILD)/release_failed ] && { echo "release 1.2's database was not built"; exit 1; }; sleep 20; \
	  done; \
	  $(MAKE) --no-print-directory $(2) > $(3)/signoff.log 2>&1; }
endef

# A full run writes about 25 GB; one that ran out of disk stopped on writes.
SIGNOFF_FREE_GB ?= 50

signoff:
	@mkdir -p $(G1200) $(R13) $(C4)
	@free=$$(df -Pk $(BUILD)/ | awk 'NR == 2 {print int($$4 / 1048576)}'); \
	if [ -z "$$free" ] || [ "$$free" -lt $(SIGNOFF_FREE_GB) ]; then \
	  echo "make signoff needs $(SIGNOFF_FREE_GB) GB free under $(BUILD), has $${free:-an unknown amount}"; exit 1; fi
	@rm -f $(BUILD)/release_built $(BUILD)/release_failed $(G1200)/signoff.log $(R13)/signoff.log $(C4)/signoff.log
	@status=0; \
	$(call beside_release,g1200-layout,signoff-g1200,$(G1200)) & grade=$$!; \
	$(call beside_release,r13-layout,signoff-r13,$(R13)) & release13=$$!; \
	$(call beside_release,c4-layout,signoff-c4,$(C4)) & derivative=$$!; \
	if $(MAKE) --no-print-directory r12-gds; then touch $(BUILD)/release_built; \
	else touch $(BUILD)/release_failed; status=1; fi; \
	$(MAKE) --no-print-directory signoff-closed || status=1; \
	$(MAKE) --no-print-directory signoff-vt || status=1; \
	wait $$grade || status=1; \
	wait $$release13 || status=1; \
	wait $$derivative || status=1; \
	cat $(G1200)/signoff.log $(R13)/signoff.log $(C4)/signoff.log; \
	for target in views views-check g1200-views g1200-views-check r13-views r13-views-check c4-release-views; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
