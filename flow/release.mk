# RELEASE 1.4
# Both levels are built from the sources on main and signed off at both grades, the
# partition first. The partition's views are written from its runs, and the top's sign-off
# reads them. Every layout check, the correlation of the flow's timing with sign-off's,
# the hand-off and the bad cases that need layouts follow. Each step's verdict goes to one
# report. The ECO stage's test ECOs on the release's layouts are signed off apart, by
# make eco-signoff, since they take eight more runs.
SIGNOFF_CONFIGS := evb_beam evb_beam_125 puppis_evb puppis_evb_125
RELEASE_REPORT := $(SIGNOFF_OUT)/release.txt
RELEASE_LOGS := $(SIGNOFF_OUT)/release_logs
LEVEL_CHECKS := checks-grades boundary-budgets repair-breakdown reset-tree-report clock-tree-report check-spares

# A step's verdict goes to the release report; sign-off passes on its verdict line alone.
# $(call release_step,NAME,LOG,COMMAND)
define release_step
	@mkdir -p $(RELEASE_LOGS)
	@$(3) > $(2) 2>&1; if [ $$? -eq 0 ]; then verdict=PASS; else verdict=FAIL; tail -15 $(2); fi; \
	printf '%-28s %-7s %s\n' $(1) $$verdict $(2) | tee -a $(RELEASE_REPORT)
endef

.PHONY: signoff signoff-runs signoff-checks signoff-handoff signoff-cases signoff-extra-rules \
  signoff-views-115 signoff-views-125
signoff: gds abstract top
	@rm -f $(RELEASE_REPORT)
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) signoff-runs
	$(MAKE) --no-print-directory signoff-checks
	$(MAKE) --no-print-directory signoff-handoff
	$(MAKE) --no-print-directory signoff-cases
	@echo; cat $(RELEASE_REPORT)
	@! grep -q ' FAIL ' $(RELEASE_REPORT)

# SIGN-OFF RUNS
# A run's verdict file is written only when the command passed.
signoff-runs: $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_OUT)/$(config)/verdict.txt) signoff-extra-rules
$(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_OUT)/$(config)/verdict.txt): $(SIGNOFF_OUT)/%/verdict.txt: FORCE
	@mkdir -p $(RELEASE_LOGS)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$* > $(RELEASE_LOGS)/$*.log 2>&1; \
	  status=$$?; tail -1 $(RELEASE_LOGS)/$*.log; printf '%-28s %-7s %s\n' signoff:$* \
	  $$([ $$status -eq 0 ] && tail -1 $(RELEASE_LOGS)/$*.log | grep -q '^SIGNOFF \(PASS\|OPEN\)' && echo PASS || echo FAIL) \
	  $(RELEASE_LOGS)/$*.log | tee -a $(RELEASE_REPORT); exit $$status
	@tail -1 $(RELEASE_LOGS)/$*.log > $@
$(SIGNOFF_OUT)/puppis_evb/verdict.txt: | signoff-views-115
$(SIGNOFF_OUT)/puppis_evb_125/verdict.txt: | signoff-views-125

# The partition's views of each grade, written from its run, which the top's runs read.
signoff-views-115: | $(SIGNOFF_OUT)/evb_beam/verdict.txt
	$(call release_step,views:evb_beam-115,$(RELEASE_LOGS)/views_115.log,$(MAKE) --no-print-directory beam-views-115)
signoff-views-125: | $(SIGNOFF_OUT)/evb_beam_125/verdict.txt
	$(call release_step,views:evb_beam-125,$(RELEASE_LOGS)/views_125.log,$(MAKE) --no-print-directory beam-views-125)

# The kit's extra DRC rules on the top's merged GDS, which the top's own runs leave out to
# save an hour. A normal run of the partition includes them; a release run of either level
# leaves them out.
signoff-extra-rules: top-gds | signoff-views-115
	$(call release_step,drc-extra-rules:puppis_evb,$(RELEASE_LOGS)/puppis_evb_extra_rules.log,\
	  signoff run signoff/puppis_evb_extra_rules.toml -j $(SIGNOFF_JOBS) --only drc --out $(SIGNOFF_OUT)/puppis_evb_extra_rules)

# LAYOUT CHECKS
# Every check that judges a base, at both grades, the flow's timing against sign-off's, and
# the rebuilt layouts against their record.
# One after the other: each make recomputes the layouts' stamps, and two side by side
# raced on the same stamp file.
signoff-checks:
	$(MAKE) --no-print-directory -k signoff-checks-levels signoff-checks-correlation signoff-checks-record
.PHONY: signoff-checks-levels signoff-checks-correlation signoff-checks-record
signoff-checks-levels:
	$(call release_step,checks:levels,$(RELEASE_LOGS)/checks.log,$(MAKE) --no-print-directory -k $(LEVEL_CHECKS))
signoff-checks-correlation:
	$(call release_step,checks:correlation,$(RELEASE_LOGS)/correlation.log,$(MAKE) --no-print-directory -j 4 correlation)
signoff-checks-record:
	$(call release_step,checks:layout-record,$(RELEASE_LOGS)/layout_record.log,$(MAKE) --no-print-directory check-base)

# HAND-OFF
# Views from sign-off's parasitics and their checks, the SPEF corner order, the spare
# inventory and the pins' loads and antenna allowances.
signoff-handoff:
	$(call release_step,handoff,$(RELEASE_LOGS)/handoff.log,$(MAKE) --no-print-directory handoff)
	$(call release_step,handoff:pins,$(RELEASE_LOGS)/pins.log,$(MAKE) --no-print-directory pin-antenna pin-nets)

# BAD CASES
# The project's checks that need the routed layouts or the sign-off runs, on their bad
# inputs.
RELEASE_CASES := check-base-case eco-case-bad eco-hold-case-bad eco-diodes-case-bad pin-antenna-case pin-nets-case \
  correlation-case check-views-signoff-case check-views-cases spef-order-case check-views-unannotated-case output-tables-case
signoff-cases:
	$(call release_step,cases,$(RELEASE_LOGS)/cases.log,$(MAKE) --no-print-directory -k $(RELEASE_CASES))
