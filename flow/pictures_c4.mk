# Pictures of the four-column derivative

# Clock pins by insertion delay at SS, with each clock gate's mean and max
# The picture takes the DEF written beside the database, and the list, log
# and picture go to that folder's reports, so CLOCK_INSERTION_DB can name the
# recovered database as well. The database is checked rather than named as a
# prerequisite, so that a picture never sets off a rebuild.
CLOCK_INSERTION_DB ?= $(BUILD)/final.odb
CLOCK_INSERTION_REPORTS = $(dir $(CLOCK_INSERTION_DB))reports

.PHONY: picture-insertion c4-picture-insertion
picture-insertion:
	@test -f $(CLOCK_INSERTION_DB) || { echo "$(CLOCK_INSERTION_DB) does not exist"; exit 1; }
	@test -f $(basename $(CLOCK_INSERTION_DB)).def || { echo "$(basename $(CLOCK_INSERTION_DB)).def does not exist"; exit 1; }
	@mkdir -p $(CLOCK_INSERTION_REPORTS)
	CLOCK_INSERTION_DB=$(CLOCK_INSERTION_DB) CLOCK_INSERTION_LIST=$(CLOCK_INSERTION_REPORTS)/clock_insertion.txt \
	  openroad -exit -no_init -no_splash -log $(CLOCK_INSERTION_REPORTS)/clock_insertion.log flow/clock_insertion.tcl
	$(PYTHON_EXE) flow/picture.py --insertion $(basename $(CLOCK_INSERTION_DB)).def \
	  $(CLOCK_INSERTION_REPORTS)/clock_insertion.txt $(CLOCK_INSERTION_REPORTS)/clock_insertion.png

c4-picture-insertion:
	$(C4_MAKE) picture-insertion
