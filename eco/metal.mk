# Metal-only ECO of release 1.3 on the recovered base
# Spare cells are rewired in place and only the touched nets are routed
# again, so every cell keeps its master and place.
METAL_BASE := $(R13)/recovered/final.odb
METAL_SETTINGS := PLACE_VT MACROS SIGNAL_TOP_LAYER

# The rewiring
$(METAL)/edit.key: $(METAL_BASE) FORCE
	$(call key,$(METAL_BASE) flow/platform.tcl flow/mode.tcl eco/metal.tcl,$(METAL_SETTINGS))

$(METAL)/edit.odb: $(METAL)/edit.key
	@mkdir -p $(METAL)/reports
	BUILD=$(METAL) METAL_BASE=$(METAL_BASE) METAL_TARGET=$@ \
	  openroad -exit -no_init -no_splash -log $(METAL)/edit.log eco/metal.tcl

# Routing of the touched nets
# The fill step in flow/eco_route.tcl finds every site taken, so it adds
# nothing, and the record below compares every cell with the base.
# A pin without access brings in the rows above and below, as in the base.
METAL_ACCESS_ROWS := 1

$(METAL)/eco.key: $(METAL)/edit.odb FORCE
	$(call key,$(METAL)/edit.odb flow/platform.tcl flow/mode.tcl flow/fill.tcl flow/eco_route.tcl flow/eco_route.sh,$(METAL_SETTINGS) ROUTE_THREADS METAL_ACCESS_ROWS)

$(METAL)/eco.odb: $(METAL)/eco.key
	rm -f $(METAL)/eco_route_*.log
	BUILD=$(METAL) ECO_ACCESS_ROWS=$(METAL_ACCESS_ROWS) flow/eco_route.sh $(METAL)/edit.odb $@

# Final database, DEF and netlists
$(METAL)/final.key: $(METAL)/eco.odb FORCE
	$(call key,$(METAL)/eco.odb flow/platform.tcl flow/final.tcl,)

$(METAL)/final.odb: $(METAL)/final.key
	BUILD=$(METAL) FINAL_SOURCE=$(METAL)/eco.odb openroad -exit -no_init -no_splash -log $(METAL)/final.log flow/final.tcl

.PHONY: metal-eco metal-report
metal-eco: $(METAL)/final.odb

# Record of the ECO, run on every call
# Slack is taken one mode and one corner a session on extracted parasitics, as
# sign-off times it: setup at SS and hold at FF, before and after. The record
# fails when a touched path keeps less than the margins or a cell changed.
export METAL_SETUP_MARGIN := 10
export METAL_HOLD_MARGIN := 5

metal-report: $(METAL)/final.odb
	BUILD=$(METAL) SPEF_DB=$(METAL_BASE) SPEF_FILE=$(METAL)/base.spef \
	  openroad -exit -no_init -no_splash -log $(METAL)/spef_base.log flow/spef.tcl
	BUILD=$(METAL) SPEF_DB=$(METAL)/final.odb SPEF_FILE=$(METAL)/final.spef \
	  openroad -exit -no_init -no_splash -log $(METAL)/spef_final.log flow/spef.tcl
	@: > $(METAL)/reports/metal_timing.txt
	for state in base final; do \
	  database=$(METAL)/final.odb; [ $$state = base ] && database=$(METAL_BASE); \
	  for mode in func shift; do for corner in ss ff; do \
	    BUILD=$(METAL) METAL_REPORT_STEP=timing METAL_REPORT_STATE=$$state MODE=$$mode CORNER=$$corner \
	      METAL_REPORT_DB=$$database METAL_REPORT_SPEF=$(METAL)/$$state.spef METAL_REPORT_NETS=$(METAL)/edit.odb.nets \
	      METAL_REPORT_ENDPOINTS=$(METAL)/edit.odb.endpoints METAL_REPORT_OUT=$(METAL)/reports/metal_timing.txt \
	      openroad -exit -no_init -no_splash -log $(METAL)/report_$${state}_$${mode}_$$corner.log eco/metal_report.tcl || exit 1; \
	  done; done; \
	  BUILD=$(METAL) METAL_REPORT_STEP=layout METAL_REPORT_DB=$$database METAL_REPORT_OUT=$(METAL)/reports/metal_layout_$$state \
	    openroad -exit -no_init -no_splash -log $(METAL)/report_layout_$$state.log eco/metal_report.tcl || exit 1; \
	done
	awk 'NR == FNR { wire[$$1] = $$2; next } wire[$$1] != $$2 { print $$1 }' \
	  $(METAL)/reports/metal_layout_base.wires $(METAL)/reports/metal_layout_final.wires > $(METAL)/reports/metal_rerouted.txt
	for state in base final; do \
	  database=$(METAL)/final.odb; [ $$state = base ] && database=$(METAL_BASE); \
	  BUILD=$(METAL) METAL_REPORT_STEP=wire METAL_REPORT_DB=$$database METAL_REPORT_NETS=$(METAL)/reports/metal_rerouted.txt \
	    METAL_REPORT_OUT=$(METAL)/reports/metal_wire_$$state.txt \
	    openroad -exit -no_init -no_splash -log $(METAL)/report_wire_$$state.log eco/metal_report.tcl || exit 1; \
	done
	METAL=$(METAL) METAL_BASE=$(METAL_BASE) METAL_REPORT_STEP=summary tclsh eco/metal_report.tcl
