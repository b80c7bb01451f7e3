# SPARE CELLS
# Both final layouts are read as they stand and never rebuilt from here. Each level's
# report and spare inventory go to the checks folder, and a failed check leaves no
# inventory behind.
SPARES_DIR := $(BUILD)/checks
SPARES_LEVELS := evb_beam puppis_evb
SPARES_DEF_evb_beam = $(BEAM_DIR)/6_final.def
SPARES_DEF_puppis_evb = $(TOP_DIR)/final.def
SPARES_LEFS_evb_beam = $(BEAM_LEFS)
SPARES_LEFS_puppis_evb = $(TOP_LEFS)

.PHONY: check-spares check-spares-case
check-spares:
	@status=0; for level in $(SPARES_LEVELS); do \
	  $(MAKE) --no-print-directory $(SPARES_DIR)/spares_$$level.csv || status=1; done; exit $$status

$(foreach level,$(SPARES_LEVELS),$(SPARES_DIR)/spares_$(level).csv): $(SPARES_DIR)/spares_%.csv: scripts/check_spares.py FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/check_spares.py $(SPARES_DEF_$*) $(foreach lef,$(SPARES_LEFS_$*),--lef $(lef)) \
	  --inventory $@ > $(SPARES_DIR)/spares_$*.txt 2>&1; status=$$?; cat $(SPARES_DIR)/spares_$*.txt; \
	  [ $$status -eq 0 ] || { rm -f $@; echo "the spare check of $* failed, see $(SPARES_DIR)/spares_$*.txt"; exit 1; }

# The check must fail on two clusters about 570 um apart in a partition-like block, one of
# them with a resized buffer.
check-spares-case: scripts/check_spares.py tests/cases/spares_far.def
	@mkdir -p $(SPARES_DIR)
	@$(PYTHON) scripts/check_spares.py tests/cases/spares_far.def $(foreach lef,$(BEAM_LEFS),--lef $(lef)) \
	  --inventory $(SPARES_DIR)/spares_far.csv > $(SPARES_DIR)/spares_far.txt 2>&1; \
	status=$$?; cat $(SPARES_DIR)/spares_far.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: 15 faults$$' $(SPARES_DIR)/spares_far.txt && \
	  grep -q '^fault: spare_c01_buf is sg13g2_buf_2, its role wants sg13g2_buf_4$$' $(SPARES_DIR)/spares_far.txt && \
	  grep -q '^fault: flop u_far_flop on clock root clk has [0-9.]* um to the nearest spare flop on its root, over 150 um$$' \
	    $(SPARES_DIR)/spares_far.txt && \
	  [ "$$(grep -c '^fault: core: the site at ([0-9.]*, [0-9.]*) um is [0-9.]* um from the nearest [a-z0-9_]* spare, over 150 um$$' \
	    $(SPARES_DIR)/spares_far.txt)" -eq 13 ]; then \
	  echo "the spare check failed on tests/cases/spares_far.def, as it must"; \
	else echo "the spare check did not fail on tests/cases/spares_far.def as it must"; exit 1; fi
