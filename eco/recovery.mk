# Leakage recovery as an ECO on the functional ECO's database
# LVT and SLVT cells off the clock network move to slower flavours of the same
# function and size wherever timing allows. Only masters change, so no cell
# moves and no wire is routed again. An endpoint's setup slack may fall only
# while it stays at or above RECOVERY_SETUP_MARGIN, and hold only while it
# stays at or above RECOVERY_HOLD_MARGIN. An endpoint already under its margin
# may not lose anything.
# RECOVERED is set in the Makefile.

# Run 016's recovery at 20 ps left standard-cell leakage at 38.16 uW against
# the goal of 38 uW in sign-off, so the setup margin is 10 ps, still 10 ps
# above sign-off's bar.
export RECOVERY_SETUP_MARGIN := 10
export RECOVERY_HOLD_MARGIN := 5
export RECOVERY_GUARD := 5
export RECOVERY_STEP_DERATE := 1.40
export RECOVERY_ROUNDS := 4
# the lowest max_transition of the libraries in use, at the SRAM inputs
export RECOVERY_SLEW_LIMIT := 227

RECOVERY_SETTINGS := $(ROUTE_SETTINGS) RECOVERY_SETUP_MARGIN RECOVERY_HOLD_MARGIN RECOVERY_GUARD \
  RECOVERY_STEP_DERATE RECOVERY_ROUNDS RECOVERY_SLEW_LIMIT $(if $(RECOVERY_INPUT_LIMIT),RECOVERY_INPUT_LIMIT)

$(RECOVERED)/recovery.key: $(RECOVERY_BASE)/final.odb FORCE
	$(call key,$(RECOVERY_BASE)/final.odb $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc flow/platform.tcl flow/mode.tcl \
	  flow/extract.tcl flow/vt_apply.tcl eco/timing.tcl eco/recovery.tcl eco/recovery_check.tcl eco/recovery.sh,$(RECOVERY_SETTINGS))

$(RECOVERED)/swapped.odb: $(RECOVERED)/recovery.key
	BUILD=$(RECOVERY_BASE) eco/recovery.sh

# Final views of the recovered database
$(RECOVERED)/views.key: $(RECOVERED)/swapped.odb FORCE
	$(call key,$(RECOVERED)/swapped.odb flow/platform.tcl flow/final.tcl,)

$(RECOVERED)/final.odb: $(RECOVERED)/views.key
	BUILD=$(RECOVERED) FINAL_SOURCE=$(RECOVERED)/swapped.odb \
	  openroad -exit -no_init -no_splash -log $(RECOVERED)/final.log flow/final.tcl

# Leakage and Vt mix, before and after
# The closed database is expected to miss the RVT floor, and only that.
$(RECOVERED)/reports/leakage_before.txt: $(RECOVERY_BASE)/final.odb eco/leakage.tcl
	@mkdir -p $(dir $@)
	BUILD=$(RECOVERED) LEAKAGE_DB=$< LEAKAGE_REPORT=$@ \
	  openroad -exit -no_init -no_splash -log $(RECOVERED)/leakage_before.log eco/leakage.tcl

$(RECOVERED)/reports/leakage_after.txt: $(RECOVERED)/final.odb eco/leakage.tcl
	@mkdir -p $(dir $@)
	BUILD=$(RECOVERED) LEAKAGE_DB=$< LEAKAGE_REPORT=$@ \
	  openroad -exit -no_init -no_splash -log $(RECOVERED)/leakage_after.log eco/leakage.tcl

$(RECOVERED)/reports/vt_mix_before.txt: $(RECOVERY_BASE)/final.odb flow/vt_mix.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	BUILD=$(RECOVERED) LAYOUT_DB=$< LAYOUT_REPORT=$@ \
	  openroad -exit -no_init -no_splash -log $(RECOVERED)/vt_mix_before.log flow/vt_mix.tcl \
	  || { grep -q "^FAIL RVT share" $@ && ! grep -q "^FAIL SLVT share" $@; }

$(RECOVERED)/reports/vt_mix_after.txt: $(RECOVERED)/final.odb flow/vt_mix.tcl
	@mkdir -p $(dir $@)
	BUILD=$(RECOVERED) LAYOUT_DB=$< LAYOUT_REPORT=$@ \
	  openroad -exit -no_init -no_splash -log $(RECOVERED)/vt_mix_after.log flow/vt_mix.tcl

.PHONY: leakage-recovery leakage-report recovery-check-bad signoff-vt
ifeq ($(origin RECOVERY_BASE),command line)
leakage-recovery: $(RECOVERED)/final.gds $(RECOVERED)/reports/leakage_before.txt $(RECOVERED)/reports/leakage_after.txt \
  $(RECOVERED)/reports/vt_mix_before.txt $(RECOVERED)/reports/vt_mix_after.txt
else
leakage-recovery:
	$(R12_TOP_MAKE) leakage-recovery
endif

# Record of the recovery, for make leakage-report RUN=NNN
# COMMIT names the commit whose scripts built the folder, the checkout's by default.
COMMIT ?= $(shell git describe --always --dirty)

leakage-report:
	@test -n "$(RUN)" || { echo "give the run's number, as in make leakage-report RUN=011"; exit 1; }
	tclsh eco/leakage_report.tcl $(RECOVERED) $(RUN) $(COMMIT) runs/leakage.rst

# The recovery check and the record on bad inputs, after make leakage-recovery
recovery-check-bad:
	@mkdir -p $(REPORTS)
	tests/recovery/bad_recovery.sh $(RECOVERY_BASE)/final.odb $(RECOVERED) $(RECOVERED)/bad \
	  > $(REPORTS)/recovery_check_bad.txt; status=$$?; cat $(REPORTS)/recovery_check_bad.txt; exit $$status

# Sign-off of the recovered database
# Our own checks run in a make of their own on the recovered folder, with the
# database taken as built (-o), so that no stage of the closing flow is made
# there.
RECOVERED_CHECKS := scan-sim reset-sim insertion clock-report vt-mix utilization reset-assert-check weight-tail-netlist

signoff-vt: r12-recovery
	@: > $(RECOVERED)/reports/own_checks.txt
	@$(call own_checks,$(RECOVERED)/reports/own_checks.txt,$(RECOVERED_CHECKS),$(MAKE) --no-print-directory \
	  BUILD=$(RECOVERED) -o $(RECOVERED)/final.odb SCAN_DB=$(RECOVERED)/final.odb SCAN_LIST=$(ECO)/scan_chains.txt \
	  INSERTION_STAGE=final RTL_FILES="$(ECO_RTL_FILES)" WEIGHT_TAIL_NETLIST=$(RECOVERED)/final.v WEIGHT_TAIL_COLUMNS=2)
	$(call own_verdict,$(RECOVERED)/reports/own_checks.txt,signoff/lahore_sce_vt.toml)
