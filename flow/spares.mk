# Spare cells of release 1.3: report, failing cases and picture

SPARE_DB ?= $(BUILD)/r13/final.odb
SPARE_REPORT ?= $(dir $(SPARE_DB))reports/spares.txt
SPARE_CELLS = $(dir $(SPARE_REPORT))spare_cells.txt

# The chain list lies beside the database that scan stitching wrote, which for
# the recovered database is one folder up.
SPARE_SCAN_LIST ?= $(firstword $(wildcard $(dir $(SPARE_DB))$(SCAN_CHAIN_LIST) $(dir $(SPARE_DB))../$(SCAN_CHAIN_LIST)))

.PHONY: spare-report spare-report-bad picture-spares

# Run on every call, on the database as it is
spare-report:
	@test -f $(SPARE_DB) || { echo "$(SPARE_DB) does not exist"; exit 1; }
	@mkdir -p $(dir $(SPARE_REPORT))
	SPARE_DB=$(SPARE_DB) SPARE_SCAN_LIST=$(SPARE_SCAN_LIST) SPARE_REPORT=$(SPARE_REPORT) SPARE_CELLS=$(SPARE_CELLS) \
	  openroad -exit -no_init -no_splash -log $(basename $(SPARE_REPORT)).log flow/spare_report.tcl

# Failing cases
# Each case is a copy of SPARE_DB or of its chain list with one fault, or
# release 1.2's database, which has no spares. The edits run in scratch
# sessions, which must lift dont_touch from a tie net before they detach a
# cell from it. Every case must fail, and for its own reason.
SPARE_BAD = $(BUILD)/spares_bad
SPARE_BAD_CLUSTER ?= x0y0
SPARE_BAD_ADDED ?= 800

spare_unhold = foreach net [$$block getNets] { if {[string match spare_* [$$net getName]]} { $$net setDoNotTouch $(1) } }
spare_destroy = foreach inst [$$block getInsts] { if {[string match $(1) [$$inst getName]]} { $$inst setDoNotTouch 0; odb::dbInst_destroy $$inst } }

SPARE_EDIT_no_cluster = $(call spare_unhold,0); $(call spare_destroy,spare_$(SPARE_BAD_CLUSTER)_*)
SPARE_EDIT_open_input = $(call spare_unhold,0); set inst [$$block findInst spare_$(SPARE_BAD_CLUSTER)_nand2x1_0]; \
  $$inst setDoNotTouch 0; [$$inst findITerm A] disconnect; $$inst setDoNotTouch 1; $(call spare_unhold,1)
SPARE_EDIT_not_held = [$$block findInst spare_$(SPARE_BAD_CLUSTER)_invx2_0] setDoNotTouch 0
SPARE_EDIT_port_clock = set term [[$$block findInst spare_$(SPARE_BAD_CLUSTER)_clk_0] findITerm CLK]; \
  $$term disconnect; $$term connect [[$$block findBTerm clk] getNet]
SPARE_EDIT_no_register = $(call spare_unhold,0); $(call spare_destroy,spare_*_reg_clk_*); $(call spare_unhold,1)
SPARE_EDIT_no_xor = $(call spare_unhold,0); $(call spare_destroy,spare_$(SPARE_BAD_CLUSTER)_x*or2x1_*); $(call spare_unhold,1)
SPARE_EDIT_crowded = set net [$$block findNet spare_$(SPARE_BAD_CLUSTER)_low]; $$net setDoNotTouch 0; \
  set master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]; \
  set origin [[$$block findInst spare_$(SPARE_BAD_CLUSTER)_invx2_0] getLocation]; \
  for {set n 100} {$$n < 100 + $(SPARE_BAD_ADDED)} {incr n} { \
    set inst [odb::dbInst_create $$block $$master spare_$(SPARE_BAD_CLUSTER)_invx2_$$n]; \
    $$inst setLocation {*}$$origin; $$inst setPlacementStatus PLACED; [$$inst findITerm A] connect $$net; $$inst setDoNotTouch 1 }; \
  $$net setDoNotTouch 1

# A scratch database $(SPARE_BAD)/$(1)/spares.odb made by SPARE_EDIT_$(1)
define spare_edit
	@mkdir -p $(SPARE_BAD)/$(1)
	@printf '%s\n' 'read_db $(SPARE_DB)' 'set block [ord::get_db_block]' '$(SPARE_EDIT_$(1))' \
	  'write_db $(SPARE_BAD)/$(1)/spares.odb' > $(SPARE_BAD)/$(1)/edit.tcl
	@openroad -exit -no_init -no_splash -log $(SPARE_BAD)/$(1)/edit.log $(SPARE_BAD)/$(1)/edit.tcl > /dev/null \
	  || { tail -5 $(SPARE_BAD)/$(1)/edit.log; echo "case $(1): the edit failed"; exit 1; }
endef

# A case: its name, database, chain list and the failure it must give, which
# SPARE_DB itself must not give
define spare_case
	mkdir -p $(SPARE_BAD)/$(1); \
	if $(MAKE) --no-print-directory spare-report SPARE_DB=$(2) SPARE_SCAN_LIST=$(3) \
	    SPARE_REPORT=$(SPARE_BAD)/$(1)/spares.txt > $(SPARE_BAD)/$(1)/output.txt 2>&1; then \
	  echo "$(1): PASSED, but must fail because $(4)"; status=1; \
	elif grep -q -e "$(4)" $(SPARE_BAD)/base/output.txt; then \
	  echo "$(1): fails, but SPARE_DB fails as well because $(4)"; status=1; \
	elif grep -q -e "$(4)" $(SPARE_BAD)/$(1)/output.txt; then \
	  echo "$(1): fails as it must: $$(grep -m 1 -e "$(4)" $(SPARE_BAD)/$(1)/output.txt)"; \
	else \
	  echo "$(1): fails, but not because $(4):"; grep -e FAIL -e "^Error" $(SPARE_BAD)/$(1)/output.txt | head -5; status=1; \
	fi;
endef

spare-report-bad:
	@test -f $(SPARE_DB) || { echo "$(SPARE_DB) does not exist"; exit 1; }
	@test -f "$(SPARE_SCAN_LIST)" || { echo "no chain list for $(SPARE_DB)"; exit 1; }
	@rm -rf $(SPARE_BAD)
	$(call spare_edit,no_cluster)
	$(call spare_edit,open_input)
	$(call spare_edit,not_held)
	$(call spare_edit,port_clock)
	$(call spare_edit,no_register)
	$(call spare_edit,no_xor)
	$(call spare_edit,crowded)
	@mkdir -p $(SPARE_BAD)/unlisted $(SPARE_BAD)/unreadable
	@grep -v " spare_$(SPARE_BAD_CLUSTER)_clk_0 " $(SPARE_SCAN_LIST) > $(SPARE_BAD)/unlisted/scan_chains.txt
	@{ cat $(SPARE_SCAN_LIST); echo "0 last"; } > $(SPARE_BAD)/unreadable/scan_chains.txt
	@mkdir -p $(SPARE_BAD)/base
	@$(MAKE) --no-print-directory spare-report SPARE_REPORT=$(SPARE_BAD)/base/spares.txt > $(SPARE_BAD)/base/output.txt 2>&1 \
	  && echo "base: passes" || { echo "base: fails:"; grep -e FAIL -e "^Error" $(SPARE_BAD)/base/output.txt | head -5; }
	@status=0; \
	$(call spare_case,release_1.2,$(ECO)/final.odb,$(ECO)/scan_chains.txt,holds no spare cell) \
	$(call spare_case,no_cluster,$(SPARE_BAD)/no_cluster/spares.odb,$(SPARE_SCAN_LIST),largest distance to a spare cluster) \
	$(call spare_case,open_input,$(SPARE_BAD)/open_input/spares.odb,$(SPARE_SCAN_LIST),unconnected spare inputs) \
	$(call spare_case,not_held,$(SPARE_BAD)/not_held/spares.odb,$(SPARE_SCAN_LIST),not dont_touch) \
	$(call spare_case,port_clock,$(SPARE_BAD)/port_clock/spares.odb,$(SPARE_SCAN_LIST),not clocked by a tree buffer) \
	$(call spare_case,no_register,$(SPARE_BAD)/no_register/spares.odb,$(SPARE_SCAN_LIST),within 40 um of the register file) \
	$(call spare_case,no_xor,$(SPARE_BAD)/no_xor/spares.odb,$(SPARE_SCAN_LIST),lacks XOR2 or XNOR2) \
	$(call spare_case,crowded,$(SPARE_BAD)/crowded/spares.odb,$(SPARE_SCAN_LIST),outside 1 to 2%) \
	$(call spare_case,unlisted,$(SPARE_DB),$(SPARE_BAD)/unlisted/scan_chains.txt,missing from the scan list) \
	$(call spare_case,unreadable,$(SPARE_DB),$(SPARE_BAD)/unreadable/scan_chains.txt,line not read) \
	exit $$status

# Picture of the spares over the plan, from the DEF beside the database
# SPARE_NETS can name a list of routed nets to draw, such as a metal ECO's.
SPARE_DEF ?= $(SPARE_DB:.odb=.def)
SPARE_PICTURE ?= $(dir $(SPARE_REPORT))spares.png
SPARE_NETS ?=

picture-spares:
	@test -f $(SPARE_DEF) || { echo "$(SPARE_DEF) does not exist"; exit 1; }
	$(MAKE) --no-print-directory spare-report || echo "the spare check fails, see $(SPARE_REPORT)"
	@test -f $(SPARE_CELLS) || { echo "$(SPARE_CELLS) was not written"; exit 1; }
	$(PYTHON_EXE) flow/picture.py --spares $(SPARE_DEF) $(SPARE_CELLS) $(SPARE_PICTURE) $(SPARE_NETS)
