# Functional ECO of release 1.2 on release 1.1's closed database
# Included by the Makefile up to commit fb16a1e. ECO, ECO_SOURCES and
# patch_sources come from flow/release12.mk.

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
