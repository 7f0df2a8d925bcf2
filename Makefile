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
.PHONY: synth floorplan pdn global_place place ci-flow check clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb $(REPORTS)/check_floorplan_place.txt
ci-flow: $(BUILD)/global_place.odb $(REPORTS)/check_floorplan_global_place.txt

# Stage keys
# A key holds the hashes of a stage's inputs and settings, and is rewritten only
# when they change, so a stage reruns when its inputs' content changed.
define key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's| .*/| |'; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

SYNTH_SETTINGS := TOP RTL_FILES MACROS CLOCK_PERIOD SYNTH_VT DONT_USE ABC_DRIVER ABC_LOAD TIEHI TIELO PASS_BUFFER

$(BUILD)/synth.key: FORCE
	$(call key,$(RTL_FILES) flow/synth.tcl,$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(BUILD)/synth.key
	@mkdir -p $(REPORTS)
	yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl

FLOORPLAN_SETTINGS := TOP MACROS THREADS UTILIZATION ASPECT CORE_MARGIN MACRO_HALO PLACE_VT PLACE_DONT_USE

$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call key,$(BUILD)/synth.v $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	openroad -exit -no_init -no_splash -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.key: $(BUILD)/floorplan.odb FORCE
	$(call key,$(BUILD)/floorplan.odb $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/pdn.tcl,$(FLOORPLAN_SETTINGS))

$(BUILD)/pdn.odb: $(BUILD)/pdn.key
	openroad -exit -no_init -no_splash -log $(BUILD)/pdn.log flow/pdn.tcl

PLACE_SETTINGS := $(FLOORPLAN_SETTINGS) PLACE_DENSITY SCAN_CHAINS SLVT_CAP

$(BUILD)/global_place.key: $(BUILD)/pdn.odb FORCE
	$(call key,$(BUILD)/pdn.odb $(REPORTS)/hierarchy.tsv $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/global_place.tcl flow/scan.tcl flow/check_constraints.tcl,$(PLACE_SETTINGS))

$(BUILD)/global_place.odb: $(BUILD)/global_place.key
	openroad -exit -no_init -no_splash -log $(BUILD)/global_place.log flow/global_place.tcl
	MODE=func openroad -exit -no_init -no_splash -log $(BUILD)/check_func.log flow/check_constraints.tcl
	MODE=shift openroad -exit -no_init -no_splash -log $(BUILD)/check_shift.log flow/check_constraints.tcl

$(BUILD)/place.key: $(BUILD)/global_place.odb FORCE
	$(call key,$(BUILD)/global_place.odb $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/place.tcl flow/report.tcl,$(PLACE_SETTINGS))

$(BUILD)/place.odb: $(BUILD)/place.key
	openroad -exit -no_init -no_splash -log $(BUILD)/place.log flow/place.tcl

# Floorplan and scan rules
$(REPORTS)/check_floorplan_%.txt: $(BUILD)/%.odb $(BUILD)/floorplan.odb flow/check_floorplan.tcl signoff/lahore_sce.limits.toml
	CHECK_DB=$< CHECK_REPORT=$@ openroad -exit -no_init -no_splash -log $(BUILD)/check_floorplan_$*.log flow/check_floorplan.tcl

check: $(REPORTS)/check_floorplan_place.txt

clean:
	rm -rf $(BUILD)/*

FORCE:

# Continuous integration
.PHONY: ci
ci:
	python3 -m pytest -q model
	signoff run signoff/lahore_sce.toml --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) ci-flow
	signoff run signoff/lahore_sce.toml --early $(BUILD)/global_place.odb -j 8

# Layout picture of the placed database
.PHONY: picture
picture: $(BUILD)/place.odb
	echo "read_db $(BUILD)/place.odb; write_def $(BUILD)/place.def" > $(BUILD)/picture.tcl
	openroad -exit -no_init -no_splash $(BUILD)/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(BUILD)/place.def $(REPORTS)/placement.png
