# SIGN-OFF VIEWS
# From release 1.3.1 each level's Liberty views, functional and shift, at every corner and
# speed grade, are written from the SPEF that sign-off extracted for that layout and
# corner in the run of that grade, read from the run's folder and never extracted again.
# The top's views read the partition's views of the same grade, mode and corner. A run
# that is missing, older than the layout or of another layout stops the view. These views
# are handed off and the changed top's sign-off reads the partition's; the layout builds
# keep reading the views that the partition's own flow wrote.
VIEWS_DIR := $(BUILD)/views
VIEW_THREADS := 4
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C

# $(call signoff_view,LEVEL,GRADE,MODE,CORNER)
signoff_view = $(VIEWS_DIR)/$(1)/$(2)/$(1)$(if $(filter shift,$(3)),_shift)_$(4).lib
# $(call signoff_spef,LEVEL,GRADE,CORNER): the run's own file of that corner
signoff_spef = $(HANDOFF_RUN_$(1)_$(2))/parasitics/$(SIGNOFF_CORNER_$(3)).spef
SIGNOFF_VIEWS_evb_beam = $(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),\
  $(call signoff_view,evb_beam,$(grade),$(mode),$(corner)))))
SIGNOFF_VIEWS_puppis_evb = $(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),\
  $(call signoff_view,puppis_evb,$(grade),$(mode),$(corner)))))

# Levels' settings: the partition's libraries, and the top's with the partition's view
VIEW_ENV_evb_beam = $(BEAM_ENV)
# $(call top_view_libs,GRADE,MODE)
top_view_libs = $(foreach corner,$(CORNERS),$(call uppercase,$(corner))_LIB_FILES="$(call corner_libs,$(CELL_CORNER_$(corner)),\
  $(SRAM_CORNER_$(corner)),$(SRAM_SP) $(SRAM_DP)) $(call signoff_view,evb_beam,$(1),$(2),$(corner))")
uppercase = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))

# THE RUN
# $(call view_run,LEVEL,GRADE): the run read these layouts and is newer than them
define view_run
	@test -f $(HANDOFF_RUN_$(1)_$(2))/report.json || \
	  { echo "no sign-off run $(HANDOFF_RUN_$(1)_$(2)) for the views of $(1) at $(2) MHz"; exit 1; }
	@[ "`grep -v '^\#' $(HANDOFF_RUN_$(1)_$(2))/layout/final.def | sha256sum`" = "`grep -v '^\#' $(HANDOFF_LAYOUT_$(1)).def | sha256sum`" ] || \
	  { echo "$(HANDOFF_RUN_$(1)_$(2)) is not of the layout $(HANDOFF_LAYOUT_$(1)).def"; exit 1; }
	@for file in $(HANDOFF_DB_$(1)) $(HANDOFF_LAYOUT_$(1)).def; do [ $(HANDOFF_RUN_$(1)_$(2))/report.json -nt $$$$file ] || \
	  { echo "the sign-off run $(HANDOFF_RUN_$(1)_$(2)) is older than $$$$file"; exit 1; }; done
endef

# $(call view_rule,LEVEL,GRADE,MODE,CORNER)
define view_rule
$(VIEWS_DIR)/$(1)/$(2)/inputs_$(3)_$(4).sha: scripts/handoff/signoff_view.tcl flow/common/views.tcl \
    $(wildcard constraints/$(1)_*.sdc) constraints/speed_grade.sdc \
    $(if $(filter puppis_evb,$(1)),$(call signoff_view,evb_beam,$(2),$(3),$(4))) FORCE
	$(call view_run,$(1),$(2))
	$$(call content_stamp,$(HANDOFF_DB_$(1)) $(call signoff_spef,$(1),$(2),$(4)) $$(filter-out FORCE,$$^),\
	  $(VIEW_ENV_$(1)) $(if $(filter puppis_evb,$(1)),$(call top_view_libs,$(2),$(3))))
$(call signoff_view,$(1),$(2),$(3),$(4)): THREADS = $(VIEW_THREADS)
$(call signoff_view,$(1),$(2),$(3),$(4)): $(VIEWS_DIR)/$(1)/$(2)/inputs_$(3)_$(4).sha
	$$(call logged,$(VIEWS_DIR)/$(1)/$(2)/logs/view_$(3)_$(4).log,$(VIEW_ENV_$(1)) \
	  $(if $(filter puppis_evb,$(1)),$(call top_view_libs,$(2),$(3))) SPEED_GRADE=$(2) VIEW_MODE=$(3) CORNER=$(4) \
	  VIEWS_DIR=$(VIEWS_DIR)/$(1)/$(2) ODB_FILE=$(HANDOFF_DB_$(1)) SPEF_FILE=$(call signoff_spef,$(1),$(2),$(4)) \
	  $$(PNR_RUN) scripts/handoff/signoff_view.tcl)
.PRECIOUS: $(VIEWS_DIR)/$(1)/$(2)/inputs_$(3)_$(4).sha
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call view_rule,$(level),$(grade),$(mode),$(corner)))))))

.PHONY: signoff-views signoff-views-evb_beam signoff-views-puppis_evb
signoff-views: signoff-views-evb_beam signoff-views-puppis_evb
signoff-views-evb_beam: $(SIGNOFF_VIEWS_evb_beam)
signoff-views-puppis_evb: $(SIGNOFF_VIEWS_puppis_evb)

# VIEW CHECK
# Every arc and check at every port that the view's mode times, from the view read back in
# the router's timer and in OpenSTA, against the layout timed with the SPEF that the check
# finds in the sign-off run by the corner's role, never through the view's own inputs. A
# loaded net that the SPEF leaves out stops the layout's session. The three SPEF files of
# each run are held to slow over typical over fast.
HANDOFF_TIMERS := router sta
# $(call view_check_dir,LEVEL,GRADE)
view_check_dir = $(VIEWS_DIR)/$(1)/$(2)/check
# $(call view_check_session,LEVEL,MODE,CORNER,VIEW,REPORT,TIMER,ARCS): a view read back and compared
view_check_session = DESIGN_NAME=$(1) VIEW_MODE=$(2) CORNER=$(3) VIEW_FILE=$(4) REPORT_FILE=$(5) ARCS_FILE=$(7) \
  SLEWS="$(VIEW_SLEWS)" OUTPUT_LOAD=$(VIEW_LOAD) BAR_NS=$(VIEW_BAR_NS) \
  VIEW_LEFS="$(if $(filter sta,$(6)),,$(TOP_TECH_LEF) $(HANDOFF_VIEWS_$(1))/$(1).lef)" \
  VIEW_READER="$(if $(filter sta,$(6)),OpenSTA,the router's timer)" \
  $(if $(filter sta,$(6)),$(STA) -no_splash -exit,$(PNR_RUN)) scripts/handoff/check_views.tcl
# $(call layout_arcs_session,LEVEL,GRADE,MODE,CORNER,ARCS)
layout_arcs_session = $(VIEW_ENV_$(1)) $(if $(filter puppis_evb,$(1)),$(call top_view_libs,$(2),$(3))) \
  SPEED_GRADE=$(2) DESIGN_NAME=$(1) VIEW_MODE=$(3) CORNER=$(4) ODB_FILE=$(HANDOFF_DB_$(1)) \
  SDC_FILE=$(VIEWS_DIR)/$(1)/$(2)/constraints_$(3)_$(4)/$(1)_$(3).sdc SIGNOFF_RUN=$(HANDOFF_RUN_$(1)_$(2)) \
  ARCS_FILE=$(5) SLEWS="$(VIEW_SLEWS)" OUTPUT_LOAD=$(VIEW_LOAD) PYTHON=$(PYTHON) \
  $(PNR_RUN) scripts/handoff/layout_arcs.tcl

# $(call view_check_rules,LEVEL,GRADE,MODE,CORNER)
define view_check_rules
$(call view_check_dir,$(1),$(2))/layout_arcs_$(3)_$(4).tsv: THREADS = $(VIEW_THREADS)
$(call view_check_dir,$(1),$(2))/layout_arcs_$(3)_$(4).tsv: $(call signoff_view,$(1),$(2),$(3),$(4)) \
    scripts/handoff/layout_arcs.tcl scripts/handoff/port_arcs.tcl scripts/handoff/signoff_spef.py FORCE
	$(call view_run,$(1),$(2))
	$$(call logged,$(call view_check_dir,$(1),$(2))/logs/layout_arcs_$(3)_$(4).log,\
	  $$(call layout_arcs_session,$(1),$(2),$(3),$(4),$$@))
$(foreach timer,$(HANDOFF_TIMERS),$(call view_check_dir,$(1),$(2))/views_$(3)_$(4)_$(timer).txt): \
    $(call view_check_dir,$(1),$(2))/views_$(3)_$(4)_%.txt: $(call view_check_dir,$(1),$(2))/layout_arcs_$(3)_$(4).tsv \
    scripts/handoff/check_views.tcl scripts/handoff/port_arcs.tcl FORCE
	@mkdir -p $(call view_check_dir,$(1),$(2))/logs
	@rm -f $$@
	-@$$(call view_check_session,$(1),$(3),$(4),$(call signoff_view,$(1),$(2),$(3),$(4)),$$@,$$*,$$<) \
	  > $(call view_check_dir,$(1),$(2))/logs/views_$(3)_$(4)_$$*.log 2>&1
	@grep -q -e '^PASS$$$$' -e '^FAIL: ' $$@ 2>/dev/null || { tail -20 $(call view_check_dir,$(1),$(2))/logs/views_$(3)_$(4)_$$*.log; \
	  echo "the view check did not run, see $(call view_check_dir,$(1),$(2))/logs/views_$(3)_$(4)_$$*.log"; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call view_check_rules,$(level),$(grade),$(mode),$(corner)))))))
VIEW_REPORTS = $(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),\
  $(foreach timer,$(HANDOFF_TIMERS),$(call view_check_dir,$(1),$(grade))/views_$(mode)_$(corner)_$(timer).txt))))

# $(call spef_order_rule,LEVEL)
define spef_order_rule
.PHONY: check-views-$(1) spef-order-$(1)
check-views-$(1): $(call VIEW_REPORTS,$(1))
	@mkdir -p $(HANDOFF_WORK_$(1))
	@cat $$^ > $(HANDOFF_WORK_$(1))/view_check.txt
	@grep -h -e '^Timing view' -e '^largest' -e '^PASS' -e '^FAIL' $$^
	@for report in $$^; do grep -q '^PASS$$$$' $$$$report || { echo "FAIL: a view of $(1) is off its layout, see $$$$report"; exit 1; }; done

spef-order-$(1): scripts/handoff/spef_order.py scripts/handoff/signoff_spef.py
	@mkdir -p $(HANDOFF_WORK_$(1))
	@rm -f $(HANDOFF_WORK_$(1))/spef_order.txt
	@status=0; $(foreach grade,$(GRADES),mkdir -p $(call view_check_dir,$(1),$(grade)) && \
	  slow=$$$$($(PYTHON) scripts/handoff/signoff_spef.py $(HANDOFF_RUN_$(1)_$(grade)) slow) && \
	  typ=$$$$($(PYTHON) scripts/handoff/signoff_spef.py $(HANDOFF_RUN_$(1)_$(grade)) typ) && \
	  fast=$$$$($(PYTHON) scripts/handoff/signoff_spef.py $(HANDOFF_RUN_$(1)_$(grade)) fast) && \
	  { $(PYTHON) scripts/handoff/spef_order.py --slow $$$$slow --typ $$$$typ --fast $$$$fast \
	    --report $(call view_check_dir,$(1),$(grade))/spef_order.txt || status=1; \
	    cat $(call view_check_dir,$(1),$(grade))/spef_order.txt >> $(HANDOFF_WORK_$(1))/spef_order.txt; } || status=1;) \
	exit $$$$status
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call spef_order_rule,$(level))))

# The hand-off copies every view of both levels.
handoff: $(SIGNOFF_VIEWS_evb_beam) $(SIGNOFF_VIEWS_puppis_evb)

# CASES
# The lookup of sign-off's SPEF must fail on a run folder whose timing names a slow corner
# but that holds no parasitics.
SPEF_CASE_RUN := tests/cases/signoff_run_no_parasitics
.PHONY: check-signoff-spef-case
check-signoff-spef-case: scripts/handoff/signoff_spef.py
	@$(PYTHON) scripts/handoff/signoff_spef.py $(SPEF_CASE_RUN) slow > $(BUILD)/signoff_spef_case.txt 2>&1; \
	status=$$?; cat $(BUILD)/signoff_spef_case.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: $(SPEF_CASE_RUN) names slow_1p08V_125C as its slow corner, but has no ' \
	  $(BUILD)/signoff_spef_case.txt; then \
	  echo "the SPEF lookup failed on $(SPEF_CASE_RUN), as it must"; \
	else echo "the SPEF lookup did not fail on $(SPEF_CASE_RUN) as it must"; exit 1; fi
