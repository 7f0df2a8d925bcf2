# Functional ECO on the closed database (release 1.2)
# The frozen rtl/ and tb/ rebuild release 1.1's closed database, and the
# patches go to a copy in $(ECO)/src.
ECO := $(BUILD)/eco
ECO_SOURCES := $(ECO)/src
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_PATCHES := eco/rtl.patch eco/bench.patch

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

.PHONY: eco-sources eco-synth functional-eco
eco-sources: $(ECO)/design.json

# Synthesis of the new RTL with the frozen design's settings
$(ECO)/synth.key: $(ECO)/design.json FORCE
	$(call key,$(ECO_RTL_FILES) flow/synth.tcl flow/abc.sh,$(SYNTH_SETTINGS))

$(ECO)/synth.v: $(ECO)/synth.key
	@mkdir -p $(ECO)/reports
	BUILD=$(ECO) RTL_FILES="$(ECO_RTL_FILES)" yosys -q -l $(ECO)/synth.log -c flow/synth.tcl

eco-synth: $(ECO)/synth.v

# The edit: new registers, moved pins, placement, clocks and scan
$(ECO)/edit.key: $(BUILD)/final.odb $(ECO)/synth.v FORCE
	$(call key,$(BUILD)/final.odb $(BUILD)/scan_chains.txt $(ECO)/synth.v flow/platform.tcl flow/mode.tcl flow/eco_procs.tcl eco/functional.tcl,$(ROUTE_SETTINGS))

$(ECO)/edit.odb: $(ECO)/edit.key
	BUILD=$(ECO) ECO_BASE=$(BUILD)/final.odb ECO_SYNTH=$(ECO)/synth.v ECO_TARGET=$@ \
	  openroad -exit -no_init -no_splash -log $(ECO)/edit.log eco/functional.tcl

# Routing of the changed nets, then hold and slew repair by mode on the
# extracted result, and the repaired nets routed again
$(ECO)/eco.key: $(ECO)/edit.odb FORCE
	$(call key,$(ECO)/edit.odb $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/mode.tcl flow/extract.tcl \
	  flow/fill.tcl flow/spef.tcl flow/report.tcl flow/eco_route.tcl flow/eco_route.sh eco/functional_repair.tcl,$(ROUTE_SETTINGS) ROUTE_THREADS)

$(ECO)/eco.odb: $(ECO)/eco.key
	BUILD=$(ECO) flow/eco_route.sh $(ECO)/edit.odb $(ECO)/edit_route.odb
	cp $(ECO)/edit.odb.nets $(ECO)/edit_route.odb.nets
	BUILD=$(ECO) SPEF_DB=$(ECO)/edit_route.odb SPEF_FILE=$(ECO)/edit_route.odb.spef \
	  openroad -exit -no_init -no_splash -log $(ECO)/spef_edit_route.log flow/spef.tcl
	BUILD=$(ECO) MODE=shift ECO_SOURCE=$(ECO)/edit_route.odb ECO_TARGET=$(ECO)/repair_shift.odb \
	  openroad -exit -no_init -no_splash -log $(ECO)/repair_shift.log eco/functional_repair.tcl
	BUILD=$(ECO) SPEF_DB=$(ECO)/repair_shift.odb SPEF_FILE=$(ECO)/repair_shift.odb.spef \
	  openroad -exit -no_init -no_splash -log $(ECO)/spef_repair_shift.log flow/spef.tcl
	BUILD=$(ECO) MODE=func ECO_SOURCE=$(ECO)/repair_shift.odb ECO_TARGET=$(ECO)/repair_func.odb \
	  openroad -exit -no_init -no_splash -log $(ECO)/repair_func.log eco/functional_repair.tcl
	BUILD=$(ECO) flow/eco_route.sh $(ECO)/repair_func.odb $@

# Final database, DEF and netlists of the ECO
$(ECO)/final.key: $(ECO)/eco.odb FORCE
	$(call key,$(ECO)/eco.odb flow/platform.tcl flow/final.tcl,)

$(ECO)/final.odb: $(ECO)/final.key
	BUILD=$(ECO) FINAL_SOURCE=$(ECO)/eco.odb openroad -exit -no_init -no_splash -log $(ECO)/final.log flow/final.tcl

functional-eco: $(ECO)/final.gds

# No input port may reach a clock gate's enable, on the new synthesis and on
# the ECO's netlist. GATE_CHECK_NETLIST names another netlist.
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

# The ECO's new cells and routed nets over the plan
.PHONY: picture-eco
picture-eco: $(ECO)/final.odb
	awk '/^added /{print $$2}' $(ECO)/reports/functional_eco.txt | cat - $(ECO)/repair_shift.odb.cells $(ECO)/repair_func.odb.cells \
	  > $(ECO)/eco_cells.txt
	$(PYTHON_EXE) flow/picture.py --eco $(ECO)/final.def $(ECO)/eco_cells.txt $(ECO)/repair_func.odb.nets $(ECO)/reports/eco.png

# Cells, nets and wire of the base and of the ECO, with the ECO's routed nets
.PHONY: eco-size
eco-size: $(ECO)/final.odb
	SIZE_DB=$(BUILD)/final.odb SIZE_NETS=$(ECO)/repair_func.odb.nets SIZE_REPORT=$(ECO)/reports/size_base.txt \
	  openroad -exit -no_init -no_splash -log $(ECO)/size_base.log eco/eco_size.tcl > /dev/null
	SIZE_DB=$(ECO)/final.odb SIZE_NETS=$(ECO)/repair_func.odb.nets SIZE_REPORT=$(ECO)/reports/size_eco.txt \
	  openroad -exit -no_init -no_splash -log $(ECO)/size_eco.log eco/eco_size.tcl > /dev/null
	@cat $(ECO)/reports/size_base.txt $(ECO)/reports/size_eco.txt
