# Hand-off views of the four-column derivative
# A chip library may hold the derivative beside release 1.3, so every view
# names the macro lahore_sce_c4, and its ports keep their names. The views
# are written by the rules of flow/views.mk under the release's name, in a
# build folder of their own, and renamed from there.
C4_NAME := lahore_sce_c4
C4_VIEWS := $(C4)/views
C4_VIEWS_WORK := $(C4)/views_work
C4_VIEWS_DB := $(C4)/recovered/final.odb
C4_VIEWS_SCAN_LIST = $(C4_SCAN_LIST)
C4_VIEW_SUFFIXES := .lef .v _chains.txt _ss.lib _ff.lib _ss.spef _ff.spef _func_ss.sdc _func_ff.sdc _shift_ss.sdc _shift_ff.sdc
C4_WRITTEN := $(addprefix $(C4_VIEWS_WORK)/views/$(TOP),$(C4_VIEW_SUFFIXES))
C4_VIEW_FILES := $(addprefix $(C4_VIEWS)/$(C4_NAME),.gds $(C4_VIEW_SUFFIXES))

# Constraints for the views
# The derivative's constraints take each port reference from port_reference,
# which returns what at_mean_arrival does when one corner is loaded. Every
# views session loads one corner, so the views are written from copies that
# call at_mean_arrival, the form that the resolving step and the check read.
C4_VIEWS_CONSTRAINTS := $(C4_VIEWS_WORK)/constraints

$(C4_VIEWS_CONSTRAINTS)/%.sdc: constraints/c4/%.sdc
	@mkdir -p $(C4_VIEWS_CONSTRAINTS)
	sed -e '/^source constraints\/c4\/port_reference\.tcl$$/d' \
	  -e 's/^\(set [a-z_]* \)\[port_reference \([a-z_]*\)\]$$/\1[at_mean_arrival \2]/' $< > $@
	@if grep -q port_reference $@ || [ $$(grep -c '^source ' $@) -ne 1 ]; then \
	  echo "$@ still calls port_reference or sources more than the sign-off helper"; rm $@; exit 1; fi

# Views under the release's name
# flow/views.mk decides which sessions are out of date, so it is always
# asked. A view that it does not write again keeps its time, and so does the
# renamed copy. The database is no target of that make, so its time counts:
# views older than it are written again.
C4_VIEWS_MAKE = $(MAKE) --no-print-directory BUILD=$(C4_VIEWS_WORK) \
  VIEWS_DB=$(C4_VIEWS_DB) CONSTRAINTS=$(C4_VIEWS_CONSTRAINTS)

$(C4_WRITTEN) &: $(C4_VIEWS_CONSTRAINTS)/func.sdc $(C4_VIEWS_CONSTRAINTS)/shift.sdc FORCE
	$(C4_VIEWS_MAKE) $(C4_WRITTEN)

# Renamed views
$(C4_VIEWS)/$(C4_NAME)%: $(C4_VIEWS_WORK)/views/$(TOP)% flow/views_rename.py
	@mkdir -p $(C4_VIEWS)
	python3 flow/views_rename.py $(TOP) $(C4_NAME) $< $@

$(C4_VIEWS)/$(C4_NAME).gds: $(C4_VIEWS_DB:.odb=.gds) flow/views_rename.py
	@mkdir -p $(C4_VIEWS)
	$(PYTHON_EXE) flow/views_rename.py $(TOP) $(C4_NAME) $< $@ --kit-gds $(GDS_FILES) --macros $(MACROS)

.PHONY: c4-views c4-views-check c4-views-check-bad c4-views-library c4-views-library-bad c4-model-arcs
c4-views: $(C4_VIEW_FILES)

# Consistency of the views
# Besides the checks of the release's views, every view must name the
# derivative, and release 1.3's views must not clash with them in a chip
# library. The views are checked where they lie, as for the release.
C4_VIEWS_CHECK_OPTIONS = --name $(C4_NAME) --library-views $(R13)/views

c4-views-check: $(C4_VIEWS_CONSTRAINTS)/func.sdc $(C4_VIEWS_CONSTRAINTS)/shift.sdc
	@mkdir -p $(C4_VIEWS_WORK)/reports
	python3 tests/views/check_views.py --views $(C4_VIEWS) --top $(TOP) $(C4_VIEWS_CHECK_OPTIONS) \
	  --scan-list $(C4_VIEWS_SCAN_LIST) --constraints $(C4_VIEWS_CONSTRAINTS) --report $(C4_VIEWS_WORK)/reports/views_check.txt

c4-views-check-bad: $(C4_VIEWS_CONSTRAINTS)/func.sdc $(C4_VIEWS_CONSTRAINTS)/shift.sdc
	@mkdir -p $(C4_VIEWS_WORK)/reports
	tests/views/bad_views.sh $(C4_VIEWS_CHECK_OPTIONS) $(C4_VIEWS) $(TOP) $(C4_VIEWS_SCAN_LIST) $(C4_VIEWS_CONSTRAINTS) \
	  $(C4_VIEWS_WORK)/bad > $(C4_VIEWS_WORK)/reports/views_check_bad.txt; \
	  status=$$?; cat $(C4_VIEWS_WORK)/reports/views_check_bad.txt; exit $$status

# Chip library
# Release 1.3's netlist and the derivative's are loaded together under a chip
# top and run through reset. The netlist of the bad case is the derivative's
# as written, still under the release's name, which the simulator must refuse
# as a module defined twice.
# (release netlist, derivative's netlist, same under the release's name, work folder)
define c4_library
	tests/views/chip_library.sh $(1) $(2) $(4) $(SCAN_LIBS)
endef
define c4_library_bad
	@if tests/views/chip_library.sh $(1) $(3) $(4)_bad $(SCAN_LIBS); then \
	  echo "the chip library check passed the derivative's netlist under the release's name"; exit 1; \
	elif grep -q -x 'chip library: module $(TOP) is defined twice' $(4)_bad/verdict.txt; then \
	  echo "the chip library check fails the derivative's netlist under the release's name, as it must"; \
	else \
	  echo "the chip library check failed without naming module $(TOP) twice, see $(4)_bad"; exit 1; \
	fi
endef

c4-views-library:
	$(call c4_library,$(R13)/views/$(TOP).v,$(C4_VIEWS)/$(C4_NAME).v,,$(C4_VIEWS_WORK)/library)

c4-views-library-bad:
	$(call c4_library_bad,$(R13)/views/$(TOP).v,,$(C4_VIEWS_WORK)/views/$(TOP).v,$(C4_VIEWS_WORK)/library)

# Chip library before routing
# The same check and its bad case on the scan netlists of release 1.3's and
# the derivative's global placements, as CI builds them, so that the renaming
# and the chip top are judged without a routed database. The netlists are
# written by the views' own rule.
C4_EARLY_LIBRARY := $(C4)/early_library
C4_EARLY_NETLISTS := $(C4_EARLY_LIBRARY)/r13/views/$(TOP).v $(C4_EARLY_LIBRARY)/c4/views/$(TOP).v

$(C4_EARLY_LIBRARY)/%/views/$(TOP).v: $(BUILD)/%/global_place.odb flow/views_abstract.tcl
	$(MAKE) --no-print-directory BUILD=$(C4_EARLY_LIBRARY)/$* VIEWS_DB=$< -o $< $@

$(C4_EARLY_LIBRARY)/$(C4_NAME).v: $(C4_EARLY_LIBRARY)/c4/views/$(TOP).v flow/views_rename.py
	python3 flow/views_rename.py $(TOP) $(C4_NAME) $< $@

.PHONY: c4-early-library
c4-early-library: $(C4_EARLY_NETLISTS) $(C4_EARLY_LIBRARY)/$(C4_NAME).v
	$(call c4_library,$(word 1,$(C4_EARLY_NETLISTS)),$(C4_EARLY_LIBRARY)/$(C4_NAME).v,,$(C4_EARLY_LIBRARY)/library)
	$(call c4_library_bad,$(word 1,$(C4_EARLY_NETLISTS)),,$(word 2,$(C4_EARLY_NETLISTS)),$(C4_EARLY_LIBRARY)/library)

# Model arc table of the derivative, for make c4-model-arcs RUN="run NNN"
C4_MODEL_ARCS ?= doc/model_arcs_c4.rst

c4-model-arcs:
	$(if $(strip $(RUN)),,$(error c4-model-arcs needs the run label, for example make c4-model-arcs RUN="run 030"))
	python3 flow/model_arcs.py $(C4_VIEWS)/$(C4_NAME)_ss.lib $(C4_VIEWS)/$(C4_NAME)_ff.lib "$(RUN)" $(C4_MODEL_ARCS)

# The derivative's views and every check of them, for the release run
.PHONY: c4-release-views
c4-release-views:
	@status=0; \
	for target in c4-views c4-views-check c4-views-check-bad c4-views-library c4-views-library-bad; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
