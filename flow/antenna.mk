# STRICT ANTENNA DECK
# The kit's antenna deck, edited at run time so that a diode protects a gate only on the
# layers through which it is already joined to the gate. The flag that lets a diode joined
# anywhere on the net raise the limit is held at 0, and a layer's ratio counts as 0 once a
# diode is joined through that layer. Findings are listed, not judged: ratios up to 220
# against the limit of 200 are known to stand on these decks. The run fails only when the
# deck can't run or its report can't be read. The top takes over half an hour on one
# thread, so the partition runs first.
ANTENNA_DIR := $(BUILD)/checks
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 1
KLAYOUT ?= klayout
ANTENNA_STRICT = $(KLAYOUT) -b -r $(abspath $(ANTENNA_DIR))/antenna_strict.drc -rd threads=$(ANTENNA_THREADS)
ANTENNA_GDS_evb_beam = $(BEAM_DIR)/final.gds
ANTENNA_GDS_puppis_evb = $(TOP_DIR)/final.gds

.PHONY: antenna-strict antenna-strict-case antenna-lef-case repair-breakdown-antenna-case
antenna-strict: $(ANTENNA_DIR)/antenna_strict_evb_beam.txt $(ANTENNA_DIR)/antenna_strict_puppis_evb.txt

# The deck's own folder stays its script folder, where it finds its rule values. Each edit
# must take, or the copy would run as the kit's deck. The copy is replaced only when its
# text changes, so an edit elsewhere in this file reruns no deck.
$(ANTENNA_DIR)/antenna_strict.drc: $(ANTENNA_DECKS)/antenna.drc flow/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@grep -q "put('has_diode', 0)" $@.new && grep -q '{ "d" => diode, var =>' $@.new && \
	  grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.new && grep -q "^script_dir = '/" $@.new || \
	  { echo "the kit's antenna deck no longer takes the strict edit: $<"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The deck opens a relative report path from the input's folder, so every path is
# absolute.
$(ANTENNA_DIR)/antenna_strict_evb_beam.lyrdb: $(ANTENNA_DIR)/antenna_strict.drc $(ANTENNA_GDS_evb_beam)
	$(call logged,$(ANTENNA_DIR)/antenna_strict_evb_beam.log,$(ANTENNA_STRICT) -rd input=$(abspath $(ANTENNA_GDS_evb_beam)) \
	  -rd topcell=evb_beam -rd report=$(abspath $@))

$(ANTENNA_DIR)/antenna_strict_puppis_evb.lyrdb: $(ANTENNA_DIR)/antenna_strict.drc $(ANTENNA_GDS_puppis_evb) \
    | $(ANTENNA_DIR)/antenna_strict_evb_beam.txt
	$(call logged,$(ANTENNA_DIR)/antenna_strict_puppis_evb.log,$(ANTENNA_STRICT) -rd input=$(abspath $(ANTENNA_GDS_puppis_evb)) \
	  -rd topcell=puppis_evb -rd report=$(abspath $@))

$(ANTENNA_DIR)/antenna_strict_%.txt: $(ANTENNA_DIR)/antenna_strict_%.lyrdb scripts/antenna_strict.py
	$(PYTHON) scripts/antenna_strict.py $< --level $* --gds $(ANTENNA_GDS_$*) --log $(ANTENNA_DIR)/antenna_strict_$*.log \
	  --out $@

# The findings must stop on a report item that they can't read.
antenna-strict-case: scripts/antenna_strict.py tests/cases/antenna_strict_unparsed.lyrdb
	@mkdir -p $(ANTENNA_DIR)
	@$(PYTHON) scripts/antenna_strict.py tests/cases/antenna_strict_unparsed.lyrdb --level case --gds none --log /dev/null \
	  > $(ANTENNA_DIR)/antenna_strict_unparsed.txt 2>&1; \
	status=$$?; cat $(ANTENNA_DIR)/antenna_strict_unparsed.txt; \
	if [ $$status -eq 1 ] && grep -q '^  item 2 (Ant.b_Metal3): no value sum_m1_m3' $(ANTENNA_DIR)/antenna_strict_unparsed.txt; then \
	  echo "the findings failed on tests/cases/antenna_strict_unparsed.lyrdb, as they must"; \
	else echo "the findings did not fail on tests/cases/antenna_strict_unparsed.lyrdb"; exit 1; fi

# The repair breakdown must stop on a line of the antenna report that it can't read.
repair-breakdown-antenna-case: scripts/repair_breakdown.py tests/cases/antenna_grt_unparsed.rpt \
    tests/cases/repair_unlisted.def tests/cases/repair_unlisted.lef
	@mkdir -p $(ANTENNA_DIR)
	@$(PYTHON) scripts/repair_breakdown.py tests/cases/repair_unlisted.def --lists tests/cases/repair_unlisted \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef tests/cases/repair_unlisted.lef \
	  --antenna-report tests/cases/antenna_grt_unparsed.rpt > $(ANTENNA_DIR)/antenna_grt_unparsed.txt 2>&1; \
	status=$$?; cat $(ANTENNA_DIR)/antenna_grt_unparsed.txt; \
	if [ $$status -eq 1 ] && grep -q "^  tests/cases/antenna_grt_unparsed.rpt:[0-9]*: unparsed line 'Required ratio: *200.00 (Cumulative area) (OVER)'" \
	  $(ANTENNA_DIR)/antenna_grt_unparsed.txt; then \
	  echo "the breakdown failed on tests/cases/antenna_grt_unparsed.rpt, as it must"; \
	else echo "the breakdown did not fail on tests/cases/antenna_grt_unparsed.rpt"; exit 1; fi

# The check of the partition LEF's antenna data must stop on a pin whose gate area the LEF
# leaves out.
ANTENNA_LEF_CASE := $(ANTENNA_DIR)/antenna_lef_gate_dropped
antenna-lef-case: $(BEAM_DIR)/6_final.odb $(BEAM_DIR)/views/evb_beam.lef flow/common/antenna_lef.tcl \
    tests/cases/antenna_lef_gate_dropped.sed
	@mkdir -p $(ANTENNA_DIR)
	@sed -f tests/cases/antenna_lef_gate_dropped.sed $(BEAM_DIR)/views/evb_beam.lef > $(ANTENNA_LEF_CASE).lef
	@ODB_FILE=$(BEAM_DIR)/6_final.odb LEF_FILE=$(ANTENNA_LEF_CASE).lef $(PNR_RUN) flow/common/antenna_lef.tcl \
	  > $(ANTENNA_LEF_CASE).log 2>&1; \
	status=$$?; tail -3 $(ANTENNA_LEF_CASE)_antenna.txt; \
	if [ $$status -ne 0 ] && grep -q '^fault: cfg_addr\[0\]: gate area [0-9.]* um2 behind the pin, 0.0000 in the LEF' \
	  $(ANTENNA_LEF_CASE)_antenna.txt; then \
	  echo "the LEF check failed on tests/cases/antenna_lef_gate_dropped.sed, as it must"; \
	else echo "the LEF check did not fail on tests/cases/antenna_lef_gate_dropped.sed"; exit 1; fi
