# Hand-off views

# The views are written from the recovered database, as delivered.
VIEWS_DB ?= $(RECOVERED)/final.odb
VIEWS_DIR ?= $(BUILD)/views
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_SDC = $(BUILD)/views_func.sdc
# The chain list that the ECO wrote, against which the views are checked
VIEWS_SCAN_LIST ?= $(ECO)/scan_chains.txt

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _chains.txt _ss.lib _ff.lib _ss.spef _ff.spef \
  _func_ss.sdc _func_ff.sdc _shift_ss.sdc _shift_ff.sdc)

.PHONY: views views-check views-check-bad
ifeq ($(origin RECOVERY_BASE),command line)
views: $(VIEWS)
else
views:
	$(R12_TOP_MAKE) views
endif

# Layout
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract, scan netlist and chains
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_chains.txt &: $(VIEWS_DB) flow/views_abstract.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	  openroad -exit -no_init -no_splash -log $(BUILD)/views_abstract.log flow/views_abstract.tcl

# Timing constraints for the models
# write_timing_model counts the clock port's driving cell into every arc, so the
# models are written from func.sdc with its set_driving_cell line dropped. The
# chip's own clock driver then comes in once.
$(VIEWS_SDC): $(CONSTRAINTS)/func.sdc
	sed '/^set_driving_cell /d' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; rm $@; exit 1; fi

# The writer relates arcs only to clocks that are defined on a port, and
# reg_clk is defined on the clock mux output. For the register-side arcs
# reg_clk is defined on the clk port as well and stopped there, so that its
# arcs come out on clk while its registers keep their own latency.
VIEWS_REGISTER_SDC = $(BUILD)/views_func_register.sdc
$(VIEWS_REGISTER_SDC): $(VIEWS_SDC)
	sed 's/^\(create_generated_clock -name reg_clk .*\) \$$reg_clock_pin$$/\1 -add [list $$reg_clock_pin [get_ports clk]]\
	set_sense -type clock -stop_propagation -clocks [get_clocks reg_clk] [get_ports clk]/' $< > $@
	@if ! grep -q -x 'set_sense -type clock -stop_propagation -clocks \[get_clocks reg_clk\] \[get_ports clk\]' $@; then \
	  echo "$@: the reg_clk definition of $< was not found"; rm $@; exit 1; fi

# Liberty and SPEF, two sessions a corner
# The first extracts, writes the SPEF and a model with the sign-off clocks,
# the second writes the delivered model from the SPEF with the clock-tree arcs
# of the first.
.PRECIOUS: $(BUILD)/views_clock_tree_%.lib
$(BUILD)/views_clock_tree_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DB) $(VIEWS_SDC) flow/views_timing.tcl flow/extract.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) VIEWS_CORNER=$* VIEWS_STEP=clock_tree \
	  openroad -exit -no_init -no_splash -log $(BUILD)/views_clock_tree_$*.log flow/views_timing.tcl

$(VIEWS_DIR)/$(TOP)_%.lib: $(BUILD)/views_clock_tree_%.lib $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_REGISTER_SDC)
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_REGISTER_SDC) VIEWS_CORNER=$* VIEWS_STEP=register \
	  openroad -exit -no_init -no_splash -log $(BUILD)/views_$*.log flow/views_timing.tcl

# Stand-alone constraints, a file for each mode and corner
# The first session resolves the port delays against the clk port on the
# database and its SPEF, and records the port timing of the constraints as
# they are. The second reads the resolved file and must give the same timing,
# or the file is not delivered.
define views_sdc
	@mkdir -p $(REPORTS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$(1) VIEWS_CORNER=$* VIEWS_STEP=resolve \
	  openroad -exit -no_init -no_splash -log $(BUILD)/views_resolve_$(1)_$*.log flow/views_sdc.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$(1) VIEWS_CORNER=$* VIEWS_STEP=compare \
	  openroad -exit -no_init -no_splash -log $(BUILD)/views_compare_$(1)_$*.log flow/views_sdc.tcl
	cp $(BUILD)/views_resolved_$(1)_$*.sdc $@
endef

$(VIEWS_DIR)/$(TOP)_func_%.sdc: $(CONSTRAINTS)/func.sdc $(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_%.spef flow/views_sdc.tcl flow/eco_procs.tcl
	$(call views_sdc,func)

$(VIEWS_DIR)/$(TOP)_shift_%.sdc: $(CONSTRAINTS)/shift.sdc $(VIEWS_DB) $(VIEWS_DIR)/$(TOP)_%.spef flow/views_sdc.tcl flow/eco_procs.tcl
	$(call views_sdc,shift)

# Consistency of the views
# The views are checked where they lie and are not rebuilt here, so a missing
# one fails the check.
views-check:
	@mkdir -p $(REPORTS)
	python3 tests/views/check_views.py --views $(VIEWS_DIR) --top $(TOP) --scan-list $(VIEWS_SCAN_LIST) \
	  --constraints $(CONSTRAINTS) --report $(REPORTS)/views_check.txt \
	  $(if $(VIEWS_REFERENCE_LEF),--reference-lef $(VIEWS_REFERENCE_LEF))

# The check against copies of the views with one fault each
views-check-bad:
	@mkdir -p $(REPORTS)
	tests/views/bad_views.sh $(VIEWS_DIR) $(TOP) $(VIEWS_SCAN_LIST) $(CONSTRAINTS) $(BUILD)/views_bad \
	  $(VIEWS_REFERENCE_LEF) > $(REPORTS)/views_check_bad.txt; status=$$?; cat $(REPORTS)/views_check_bad.txt; exit $$status

# Model arc table of the integration guide
# The models are read where they lie and are not rebuilt here, like the
# consistency check. The run label goes into the table title.
MODEL_ARCS ?= doc/model_arcs.rst

.PHONY: model-arcs
model-arcs:
	$(if $(strip $(RUN)),,$(error model-arcs needs the run label, for example make model-arcs RUN="run 017"))
	python3 flow/model_arcs.py $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib "$(RUN)" $(MODEL_ARCS)
