# Stages of release 3.1 that differ from release 3.0's
# This file is the make file of release 3.1's layout (flow/c4lp.mk runs it
# with -f), so that no older configuration reads the scripts it names.
include Makefile

$(BUILD)/cts.key: $(BUILD)/place.odb FORCE
	$(call key,$(BUILD)/place.odb $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/mode.tcl flow/cts.tcl flow/c4lp_cts.tcl flow/clock_split.tcl flow/port_clock.tcl flow/cts_repair.tcl flow/report.tcl flow/scan_enable_check.tcl flow/hold_census.tcl \
	  $(if $(SCAN_REORDER),flow/scan_reorder.tcl),$(PLACE_SETTINGS) PORT_CLOCK_WINDOW CLOCK_SLEW_BOUND CLOCK_GATE_LATE CLOCK_GATES_EARLY \
	  $(if $(CLOCK_REGISTER_ROOT),CLOCK_REGISTER_ROOT) $(if $(CLOCK_GATES_ROOT),CLOCK_GATES_ROOT) $(if $(SCAN_REORDER),SCAN_REORDER))

$(BUILD)/clock_tree.odb: $(BUILD)/cts.key
	openroad -exit -no_init -no_splash -log $(BUILD)/cts.log flow/c4lp_cts.tcl
	CLOCK_SPLIT_STAGE=clock_tree openroad -exit -no_init -no_splash -log $(BUILD)/clock_split.log flow/clock_split.tcl
	openroad -exit -no_init -no_splash -log $(BUILD)/port_clock.log flow/port_clock.tcl
	$(if $(SCAN_REORDER),openroad -exit -no_init -no_splash -log $(BUILD)/scan_reorder.log flow/scan_reorder.tcl)

