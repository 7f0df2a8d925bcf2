# Reset assertion through the synchronizers' clear arcs

RESET_ASSERT_DB ?= $(BUILD)/final.odb
RESET_ASSERT_REPORT ?= $(REPORTS)/reset_assert.txt
RESET_ASSERT_MODE ?= func

# Sign-off takes the extracted figures. RESET_ASSERT_PARASITICS=estimated times
# an unrouted database on placement or global-route estimates, as an early view.
RESET_ASSERT_PARASITICS ?= extracted

.PHONY: reset-assert-check reset-assert-check-bad

# One check of database $(1) into report $(2), with the settings $(3)
# Each corner runs in a session of its own, and the two tables are joined. A
# corner whose session ended without its report is named as such, and the
# check fails.
define reset_assert_run
	test -f $(1) || { echo "$(1) does not exist"; exit 1; }; \
	mkdir -p $(dir $(2)); \
	rm -f $(2) $(basename $(2))_ss.txt $(basename $(2))_ff.txt; \
	status=0; files=""; missing=""; \
	for corner in ss ff; do \
	  RESET_ASSERT_DB=$(1) RESET_ASSERT_CORNER=$$corner RESET_ASSERT_REPORT=$(basename $(2))_$$corner.txt \
	    RESET_ASSERT_PARASITICS=$(RESET_ASSERT_PARASITICS) MODE=$(RESET_ASSERT_MODE) $(3) \
	    openroad -exit -no_init -no_splash flow/reset_assert.tcl > $(basename $(2))_$$corner.log 2>&1 \
	    || { status=1; grep "^Error" $(basename $(2))_$$corner.log || tail -5 $(basename $(2))_$$corner.log; }; \
	  if [ -f $(basename $(2))_$$corner.txt ]; then files="$$files $(basename $(2))_$$corner.txt"; \
	  else missing="$$missing$$corner: no report, the session failed, see $(basename $(2))_$$corner.log\n"; status=1; fi; \
	done; \
	{ echo "Reset assertion through the clear arcs, $(RESET_ASSERT_MODE) mode"; printf "$$missing"; \
	  if [ -n "$$files" ]; then awk 'FNR == 1 { sources = sources $$0 "\n"; table = 1; next } \
	    table && FNR == 2 { if (header == "") header = $$0; next } \
	    table && $$0 == "" { table = 0; next } \
	    table { rows = rows $$0 "\n"; next } \
	    { rest = rest $$0 "\n" } \
	    END { printf "%s\n%s\n%s\n%s", sources, header, rows, rest }' $$files; fi; \
	  echo; if [ $$status -eq 0 ]; then echo "verdict: pass"; else echo "verdict: FAIL"; fi; } > $(2); \
	awk 'NF == 0 && ++blank == 2 { skip = 1 } !skip || /^verdict: / { print }' $(2); \
	exit $$status
endef

# Run on every call
reset-assert-check:
	@$(call reset_assert_run,$(RESET_ASSERT_DB),$(RESET_ASSERT_REPORT),)

# Failing cases
# Each case must fail, and for its own reason, which the database itself must
# not give. With the clear arcs left out, the paths are gone. The copy with the
# delay chain has twelve buffers after the register synchronizer, about
# 1050 ps at SS, more than the whole 1030 ps bound of the AXI outputs, so it
# misses that bound whatever the database's own slack. The register side is
# taken because the core side may miss its bound already.
RESET_ASSERT_BAD = $(dir $(RESET_ASSERT_REPORT))reset_assert_bad
RESET_ASSERT_CHAIN ?= 12
RESET_ASSERT_CHAIN_FLOP ?= u_clkgen/u_register_reset/release_q*1*

define reset_assert_case
	mkdir -p $(RESET_ASSERT_BAD)/$(1); \
	if ( $(call reset_assert_run,$(2),$(RESET_ASSERT_BAD)/$(1)/reset_assert.txt,$(3)) ) > $(RESET_ASSERT_BAD)/$(1)/output.txt 2>&1; then \
	  echo "$(1): PASSED, but must fail because $(4)"; status=1; \
	elif grep -q -e "$(4)" $(RESET_ASSERT_BAD)/base/output.txt; then \
	  echo "$(1): fails, but the database fails as well because $(4)"; status=1; \
	elif grep -q -e "$(4)" $(RESET_ASSERT_BAD)/$(1)/output.txt; then \
	  echo "$(1): fails as it must: $$(grep -m 1 -o -e "$(4)[^;]*" $(RESET_ASSERT_BAD)/$(1)/output.txt)"; \
	else \
	  echo "$(1): fails, but not because $(4):"; grep -e FAIL -e "^Error" $(RESET_ASSERT_BAD)/$(1)/output.txt | head -5; status=1; \
	fi;
endef

reset-assert-check-bad:
	@test -f $(RESET_ASSERT_DB) || { echo "$(RESET_ASSERT_DB) does not exist"; exit 1; }
	@rm -rf $(RESET_ASSERT_BAD)
	@mkdir -p $(RESET_ASSERT_BAD)/base $(RESET_ASSERT_BAD)/delay_chain
	@RESET_ASSERT_DB=$(RESET_ASSERT_DB) RESET_ASSERT_CHAIN=$(RESET_ASSERT_CHAIN) RESET_ASSERT_CHAIN_FLOP='$(RESET_ASSERT_CHAIN_FLOP)' \
	  RESET_ASSERT_CHAIN_DB=$(RESET_ASSERT_BAD)/delay_chain/chain.odb \
	  openroad -exit -no_init -no_splash -log $(RESET_ASSERT_BAD)/delay_chain/edit.log tests/reset_assert/delay_chain.tcl > /dev/null \
	  || { tail -5 $(RESET_ASSERT_BAD)/delay_chain/edit.log; echo "delay_chain: the edit failed"; exit 1; }
	@( $(call reset_assert_run,$(RESET_ASSERT_DB),$(RESET_ASSERT_BAD)/base/reset_assert.txt,) ) > $(RESET_ASSERT_BAD)/base/output.txt 2>&1 \
	  && echo "base: passes" || { echo "base: fails:"; grep -e FAIL -e "^Error" $(RESET_ASSERT_BAD)/base/output.txt | head -5; }
	@status=0; \
	$(call reset_assert_case,no_clear_arcs,$(RESET_ASSERT_DB),RESET_ASSERT_CLEAR_ARCS=0,rst_n to load_ready: no path) \
	$(call reset_assert_case,delay_chain,$(RESET_ASSERT_BAD)/delay_chain/chain.odb,,reg_rst_n to axi_awready: slack -) \
	exit $$status
