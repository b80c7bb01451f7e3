# RELEASE 1.3.1
# The rebuilt release 1.3 top, held to its record, takes a second metal-only pass that
# joins a spare diode to each strobe net. The changed top is signed off at both grades on
# the partition's views made from sign-off's parasitics, given every layout check, and
# handed off with views made the same way. Its folder mirrors release 1.3's, as that
# mirrors the build folder.
RELEASE131_ECO := eco/strobe_diodes
RELEASE131_DIR := $(RELEASE_ECO_DIR)/eco/strobe_diodes
RELEASE131_CONFIGS := strobe_diodes strobe_diodes_125
RELEASE131_RUN_115 := $(SIGNOFF_OUT)/strobe_diodes
RELEASE131_RUN_125 := $(SIGNOFF_OUT)/strobe_diodes_125
RELEASE131_HANDOFF := $(RELEASE131_DIR)/handoff/puppis_evb
RELEASE131_MIRROR_MAKE = $(MAKE) --no-print-directory BUILD=$(RELEASE131_DIR) ECO_CASE= \
  POWER_BENCH_LIST=$(PATCHED_BENCH_LIST) XCHECK_RTL='$(call patched_files,$(XCHECK_RTL))' \
  FLAT_BEAM_SPEF_DIR=$(SIGNOFF_OUT)/evb_beam/parasitics FLAT_TOP_SPEF_DIR=$(RELEASE131_RUN_115)/parasitics \
  LEVELS_BEAM_RUN_115=$(SIGNOFF_OUT)/evb_beam LEVELS_TOP_RUN_115=$(RELEASE131_RUN_115) \
  LEVELS_BEAM_RUN_125=$(SIGNOFF_OUT)/evb_beam_125 LEVELS_TOP_RUN_125=$(RELEASE131_RUN_125) \
  HANDOFF_BEAM_RUN=$(SIGNOFF_OUT)/evb_beam HANDOFF_TOP_RUN=$(RELEASE131_RUN_115) \
  HANDOFF_BEAM_RUN_125=$(SIGNOFF_OUT)/evb_beam_125 HANDOFF_TOP_RUN_125=$(RELEASE131_RUN_125)

.PHONY: release-131 release-131-checks release-131-handoff release-131-cases spares-taken spares-taken-case

# The second pass, once the rebuilt release 1.3 top matches its record.
release-131: release-eco
	@$(MAKE) --no-print-directory check-release13
	$(MAKE) --no-print-directory eco BUILD=$(RELEASE_ECO_DIR) ECO_CASE=$(RELEASE131_ECO)

# Every layout check of release 1.3, on the release 1.3.1 top at both grades.
release-131-checks:
	$(RELEASE131_MIRROR_MAKE) -k checks-grades boundary-budgets check-spares clock-tree-report

# Views from sign-off's parasitics and their checks, the spares that each pass took, the
# layers for the mask order against release 1.2, and the pins' antenna data.
# Every step runs whatever an earlier one found, and a failed one then fails the target.
release-131-handoff:
	@status=0; $(RELEASE131_MIRROR_MAKE) handoff || status=1; \
	$(MAKE) --no-print-directory spares-taken || status=1; \
	$(MAKE) --no-print-directory layer-changes BASE_GDS=$(BUILD)/puppis_evb/final.gds \
	  CHANGED_GDS=$(RELEASE131_DIR)/puppis_evb/final.gds LAYER_REPORT=$(RELEASE131_HANDOFF)/layer_changes.txt || status=1; \
	$(MAKE) --no-print-directory check-strobe-lef STROBE_LEF=$(RELEASE131_HANDOFF)/puppis_evb.lef || status=1; \
	$(MAKE) --no-print-directory pin-antenna PIN_LEF=$(RELEASE131_HANDOFF)/puppis_evb.lef \
	  PIN_LIB=$(RELEASE131_HANDOFF)/timing/115/puppis_evb_typ.lib PIN_REQUIRE_STROBES=1 || status=1; \
	exit $$status

# SPARES BY PASS
# The changed top's spare inventory, with the pass that took each spare, into its
# hand-off folder. The layout must mark used exactly the spares that the passes name.
SPARE_PASSES := release-1.3=$(RELEASE_ECO_DIR)/1_edit_report.txt release-1.3.1=$(RELEASE131_DIR)/1_edit_report.txt
spares-taken: scripts/handoff/spares_taken.py
	$(call require_files,$(RELEASE131_DIR)/checks/spares_puppis_evb.csv $(RELEASE_ECO_DIR)/1_edit_report.txt \
	  $(RELEASE131_DIR)/1_edit_report.txt)
	@mkdir -p $(RELEASE131_HANDOFF)
	$(PYTHON) scripts/handoff/spares_taken.py $(RELEASE131_DIR)/checks/spares_puppis_evb.csv \
	  $(foreach entry,$(SPARE_PASSES),--pass $(entry)) --out $(RELEASE131_HANDOFF)/puppis_evb_spares.csv

# The changed top's inventory against release 1.3's pass alone must fail: the diodes are
# used, and no pass names them.
spares-taken-case: scripts/handoff/spares_taken.py
	$(call require_files,$(RELEASE131_DIR)/checks/spares_puppis_evb.csv $(RELEASE_ECO_DIR)/1_edit_report.txt)
	@mkdir -p $(RELEASE131_DIR)/checks
	@$(PYTHON) scripts/handoff/spares_taken.py $(RELEASE131_DIR)/checks/spares_puppis_evb.csv \
	  --pass release-1.3=$(RELEASE_ECO_DIR)/1_edit_report.txt --out $(RELEASE131_DIR)/checks/spares_case.csv \
	  > $(RELEASE131_DIR)/checks/spares_case.txt 2>&1; status=$$?; cat $(RELEASE131_DIR)/checks/spares_case.txt; \
	if [ $$status -eq 1 ] && grep -q '^fault: spare_c28_diode is used in the layout, but no pass took it$$' \
	  $(RELEASE131_DIR)/checks/spares_case.txt; then \
	  echo "the spare count by pass failed without release 1.3.1's pass, as it must"; \
	else echo "the spare count by pass did not fail without release 1.3.1's pass"; exit 1; fi

# BAD CASES OF THE RELEASE'S OWN CHECKS
# Each needs the routed layouts or the sign-off runs, so they run in the release.
release-131-cases:
	@status=0; \
	$(MAKE) --no-print-directory check-release13-case || status=1; \
	$(MAKE) --no-print-directory eco-diodes-case-bad BUILD=$(RELEASE_ECO_DIR) || status=1; \
	$(MAKE) --no-print-directory spares-taken-case || status=1; \
	$(MAKE) --no-print-directory pin-antenna-case || status=1; \
	$(RELEASE131_MIRROR_MAKE) check-views-signoff-case check-views-cases spef-order-case check-views-unannotated-case \
	  output-tables-case || status=1; \
	exit $$status
