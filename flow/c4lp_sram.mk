# SRAM accesses of the workload run
# Release 3.1's clock gates sit on the hit lists and the walker's state, and
# no SRAM enable is meant to change with them. Every macro must therefore see
# the reads and writes of release 3.0 on the workload run, over the tile and
# over the whole run. SRAM_SOURCES names another copy of release 3.1, as
# c4lp-sram-count-bad does.
SRAM_COUNT := $(C4LP)/sram_count
SRAM_SOURCES ?= $(C4LP_SOURCES)
SRAM_RUN ?= $(SRAM_COUNT)/c4lp
SRAM_TABLE ?= runs/sram_access_c4.rst

# The run is given five minutes, well above its half second, so that a hung
# simulation fails the count instead of stopping the flow.
define sram_count_run
	verilator --binary --timing -O1 -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module sram_count_tb \
	  -Mdir $(2) -I$(1)/tb $(1)/tb/lahore_sce_tb_pkg.sv tests/reset/kit_cells.v \
	  tests/scan/clock_gate.v $(addprefix $(1)/,$(RTL_FILES)) $(wildcard $(1)/tb/macros/*.v) \
	  $(1)/tb/lahore_sce_tb.sv tests/power/sram_count_tb.sv > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	timeout 300 $(2)/Vsram_count_tb +test=workload +period_ns=0.9375 > $(2)_workload.log 2>&1 || { tail -20 $(2)_workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(2)_workload.log || { echo "c4lp-sram-count: the workload run on $(1) failed"; exit 1; }
endef

.PHONY: c4lp-sram-count c4lp-sram-count-bad
c4lp-sram-count: $(C4)/design.json $(C4LP)/design.json
	@mkdir -p $(SRAM_COUNT)
	$(call sram_count_run,$(C4_SOURCES),$(SRAM_COUNT)/c4)
	$(call sram_count_run,$(SRAM_SOURCES),$(SRAM_RUN))
	python3 tests/power/sram_table.py $(SRAM_COUNT)/c4_workload.log $(SRAM_RUN)_workload.log $(SRAM_TABLE)

# One more read of u_feat1, at the end of the tile's last voxel, which the
# bench does not see and the count must fail on. The failure has to name that
# read, so that a broken run cannot stand in for it.
SRAM_BAD := $(SRAM_COUNT)/bad

c4lp-sram-count-bad: $(C4LP)/design.json
	rm -rf $(SRAM_BAD)
	mkdir -p $(SRAM_BAD)
	cp -r $(C4LP_SOURCES) $(SRAM_BAD)/src
	sed -i 's/^\(    \.read_enable   (\)feat_read_enable\[1\]),/\1feat_read_enable[1] | (voxel_end \& voxel_final)),/' $(SRAM_BAD)/src/rtl/lahore_sce.sv
	@test $$(grep -c 'feat_read_enable\[1\] | (voxel_end & voxel_final)' $(SRAM_BAD)/src/rtl/lahore_sce.sv) -eq 1 || { echo "the extra read was not added"; exit 1; }
	@if $(MAKE) --no-print-directory c4lp-sram-count SRAM_SOURCES=$(SRAM_BAD)/src SRAM_RUN=$(SRAM_BAD)/run \
	  SRAM_TABLE=$(SRAM_BAD)/sram_access.rst > $(SRAM_BAD)/count.log 2>&1; then \
	  tail -5 $(SRAM_BAD)/count.log; echo "c4lp-sram-count passed with the extra read"; exit 1; \
	fi
	@grep '^sram_table:' $(SRAM_BAD)/count.log
	@test "$$(awk '$$1 == "sram_table:" {print $$2, $$3}' $(SRAM_BAD)/count.log | tr '\n' ' ')" = "u_feat1 tile_reads u_feat1 run_reads " || { \
	  tail -5 $(SRAM_BAD)/count.log; echo "c4lp-sram-count failed, but not on the extra read alone"; exit 1; }
	@echo "c4lp-sram-count fails with the extra read, as it must"
