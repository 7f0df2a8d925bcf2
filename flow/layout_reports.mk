# Layout reports on the final database

LAYOUT_DB ?= $(BUILD)/final.odb
LAYOUT_NAME = $(basename $(notdir $(LAYOUT_DB)))

export RVT_FLOOR ?= 0.30
export ROW_UTILIZATION_MAX ?= $(PLACE_DENSITY)

# Extraction for make insertion INSERTION_STAGE=final
export RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: vt-mix utilization

# The database is checked here rather than named as a prerequisite, so that
# a report never sets off a rebuild of the stages before it.
vt-mix:
	@test -f $(LAYOUT_DB) || { echo "$(LAYOUT_DB) does not exist"; exit 1; }
	@mkdir -p $(REPORTS)
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_REPORT=$(REPORTS)/vt_mix_$(LAYOUT_NAME).txt \
	  openroad -exit -no_init -no_splash -log $(BUILD)/vt_mix_$(LAYOUT_NAME).log flow/vt_mix.tcl

utilization:
	@test -f $(LAYOUT_DB) || { echo "$(LAYOUT_DB) does not exist"; exit 1; }
	@mkdir -p $(REPORTS)
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_REPORT=$(REPORTS)/utilization_$(LAYOUT_NAME).txt \
	  openroad -exit -no_init -no_splash -log $(BUILD)/utilization_$(LAYOUT_NAME).log flow/utilization.tcl
