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
VIEW_ENV_puppis_evb = $(TOP_ENV)
# $(call top_view_libs,GRADE,MODE)
top_view_libs = $(foreach corner,$(CORNERS),$(call uppercase,$(corner))_LIB_FILES="$(call top_corner_libs,$(corner)) \
  $(call signoff_view,evb_beam,$(1),$(2),$(corner))")
top_corner_libs = $(call corner_libs,$(CELL_CORNER_$(1)),$(SRAM_CORNER_$(1)),$(SRAM_SP) $(SRAM_DP))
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

# OUTPUT TABLES
# The writer keeps a few points of each output's load grid and raises its late table above
# the rest. On the top, whose clock-to-output arcs are the longest of either level (to
# 8.4 ns), that left two late arcs of the slow shift views 10.7 and 11.0 ps above the layout
# at the chip's load, over the view check's bar. The top's views therefore have every
# output's early and late delay tables timed again on the layout, on the same SPEF and
# constraints, at the writer's loads continued down to the pin's own capacitance
# (scripts/handoff/output_tables.tcl); the writer's own view is kept in writer/. The
# partition's views keep the writer's tables: they are within 2.1 ps of the layout, and
# they are what the changed top was signed off on.
OUTPUT_TABLE_LEVELS := puppis_evb
output_tables = $(if $(filter $(OUTPUT_TABLE_LEVELS),$(1)),$(2))

# $(call view_rule,LEVEL,GRADE,MODE,CORNER)
define view_rule
$(VIEWS_DIR)/$(1)/$(2)/inputs_$(3)_$(4).sha: scripts/handoff/signoff_view.tcl flow/common/views.tcl \
    $(wildcard constraints/$(1)_*.sdc) constraints/speed_grade.sdc \
    $(call output_tables,$(1),scripts/handoff/output_tables.tcl scripts/handoff/output_tables.py scripts/handoff/port_arcs.tcl) \
    $(if $(filter puppis_evb,$(1)),$(call signoff_view,evb_beam,$(2),$(3),$(4))) FORCE
	$(call view_run,$(1),$(2))
	$$(call content_stamp,$(HANDOFF_DB_$(1)) $(call signoff_spef,$(1),$(2),$(4)) $$(filter-out FORCE,$$^),\
	  $(VIEW_ENV_$(1)) $(if $(filter puppis_evb,$(1)),$(call top_view_libs,$(2),$(3))))
$(call signoff_view,$(1),$(2),$(3),$(4)): THREADS = $(VIEW_THREADS)
$(call signoff_view,$(1),$(2),$(3),$(4)): $(VIEWS_DIR)/$(1)/$(2)/inputs_$(3)_$(4).sha
	$$(call logged,$(VIEWS_DIR)/$(1)/$(2)/logs/view_$(3)_$(4).log,$(VIEW_ENV_$(1)) \
	  $(if $(filter puppis_evb,$(1)),$(call top_view_libs,$(2),$(3))) SPEED_GRADE=$(2) VIEW_MODE=$(3) CORNER=$(4) \
	  VIEWS_DIR=$(VIEWS_DIR)/$(1)/$(2) ODB_FILE=$(HANDOFF_DB_$(1)) SPEF_FILE=$(call signoff_spef,$(1),$(2),$(4)) \
	  $(call output_tables,$(1),OUTPUT_TABLES=1 PYTHON=$(PYTHON)) $$(PNR_RUN) scripts/handoff/signoff_view.tcl)
.PRECIOUS: $(VIEWS_DIR)/$(1)/$(2)/inputs_$(3)_$(4).sha
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call view_rule,$(level),$(grade),$(mode),$(corner)))))))

.PHONY: signoff-views signoff-views-evb_beam signoff-views-puppis_evb
signoff-views: signoff-views-evb_beam signoff-views-puppis_evb
signoff-views-evb_beam: $(SIGNOFF_VIEWS_evb_beam)
signoff-views-puppis_evb: $(SIGNOFF_VIEWS_puppis_evb)

# The partition's views of each grade, which the changed top's sign-off reads.
.PHONY: beam-views-115 beam-views-125
beam-views-115: $(filter $(VIEWS_DIR)/evb_beam/115/%,$(SIGNOFF_VIEWS_evb_beam))
beam-views-125: $(filter $(VIEWS_DIR)/evb_beam/125/%,$(SIGNOFF_VIEWS_evb_beam))

# VIEW CHECK
# Every arc and check at every port that the view's mode times, from the view read back in
# the router's timer and in OpenSTA, against the layout timed with the SPEF that the check
# finds in the sign-off run by the corner's role, never through the view's own inputs. A
# loaded net that the SPEF leaves out stops the layout's session. The view's writer holds
# the other inputs at the largest transition of its tables in late paths and at 0 in early
# ones, so the layout is timed that way for the two-sided 10 ps bar, and the view must not
# be optimistic by more than the bar against a layout with ideal inputs. The three SPEF
# files of each run are held to slow over typical over fast.
HANDOFF_TIMERS := router sta
# $(call view_check_dir,LEVEL,GRADE)
view_check_dir = $(VIEWS_DIR)/$(1)/$(2)/check
# $(call view_check_session,LEVEL,MODE,CORNER,VIEW,REPORT,TIMER,ARCS): a view read back and compared
view_check_session = DESIGN_NAME=$(1) VIEW_MODE=$(2) CORNER=$(3) VIEW_FILE=$(4) REPORT_FILE=$(5) ARCS_FILE=$(7) \
  SLEWS="$(VIEW_SLEWS)" OUTPUT_LOAD=$(VIEW_LOAD) BAR_NS=$(VIEW_BAR_NS) \
  VIEW_LEFS="$(if $(filter sta,$(6)),,$(TOP_TECH_LEF) $(HANDOFF_VIEWS_$(1))/$(1).lef)" \
  VIEW_READER="$(if $(filter sta,$(6)),OpenSTA,the router's timer)" \
  $(if $(filter sta,$(6)),$(STA) -no_splash -exit,$(PNR_RUN)) scripts/handoff/check_views.tcl
# $(call layout_arcs_session,LEVEL,GRADE,MODE,CORNER,ARCS[,RUN])
layout_arcs_session = $(VIEW_ENV_$(1)) $(if $(filter puppis_evb,$(1)),$(call top_view_libs,$(2),$(3))) \
  SPEED_GRADE=$(2) DESIGN_NAME=$(1) VIEW_MODE=$(3) CORNER=$(4) ODB_FILE=$(HANDOFF_DB_$(1)) \
  SDC_FILE=$(VIEWS_DIR)/$(1)/$(2)/constraints_$(3)_$(4)/$(1)_$(3).sdc SIGNOFF_RUN=$(or $(6),$(HANDOFF_RUN_$(1)_$(2))) \
  VIEW_FILE=$(call signoff_view,$(1),$(2),$(3),$(4)) ARCS_FILE=$(5) SLEWS="$(VIEW_SLEWS)" OUTPUT_LOAD=$(VIEW_LOAD) PYTHON=$(PYTHON) \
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

# VIEW CHECK CASES
# On the partition's views at 115 MHz: a view that the timer cannot read, the slow view
# with the setup of rec_ready moved, the slow shift view without the arcs of scan_en (as a
# view written with scan_en held), a view with no pin-transition table, and the layout's
# arcs with rec_ready dropped, with its ideal-input setup raised, and measured with other
# transitions than the view's. Each must fail with the fault it plants and no other.
VIEW_CASE_DIR := $(call view_check_dir,evb_beam,115)/cases
VIEW_CASE_ARCS_func := $(call view_check_dir,evb_beam,115)/layout_arcs_func_slow.tsv
VIEW_CASE_ARCS_shift := $(call view_check_dir,evb_beam,115)/layout_arcs_shift_slow.tsv
# $(call view_case,NAME,MODE,VIEW,ARCS,PATTERN,FAULTS): the router's check must fail with FAULTS faults
# and a line that matches PATTERN
define view_case
	@$(call view_check_session,evb_beam,$(2),slow,$(3),$(VIEW_CASE_DIR)/$(1).txt,router,$(4)) \
	  > $(VIEW_CASE_DIR)/$(1).log 2>&1; status=$$?; tail -3 $(VIEW_CASE_DIR)/$(1).txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: $(6) faults$$' $(VIEW_CASE_DIR)/$(1).txt && \
	  grep -q '$(5)' $(VIEW_CASE_DIR)/$(1).txt; then echo "the view check failed on case $(1), as it must"; \
	else echo "the view check did not fail on case $(1) as it must, see $(VIEW_CASE_DIR)/$(1).txt"; exit 1; fi
endef
.PHONY: check-views-cases spef-order-case check-views-unannotated-case check-views-signoff-case
check-views-cases: THREADS = $(VIEW_THREADS)
check-views-cases: $(VIEW_CASE_ARCS_func) $(VIEW_CASE_ARCS_shift) scripts/handoff/check_views.tcl tests/cases/handoff_view_truncated.lib \
    tests/cases/handoff_view_shifted_arc.sed tests/cases/views_shift_held_scan_en.sed tests/cases/handoff_view_no_transition.sed \
    tests/cases/handoff_arcs_port_dropped.sed tests/cases/handoff_arcs_ideal_raised.sed tests/cases/handoff_arcs_other_transition.sed
	@mkdir -p $(VIEW_CASE_DIR)
	@sed -f tests/cases/handoff_view_shifted_arc.sed $(call signoff_view,evb_beam,115,func,slow) > $(VIEW_CASE_DIR)/shifted.lib
	@sed -f tests/cases/views_shift_held_scan_en.sed $(call signoff_view,evb_beam,115,shift,slow) > $(VIEW_CASE_DIR)/held.lib
	@sed -f tests/cases/handoff_view_no_transition.sed $(call signoff_view,evb_beam,115,func,slow) > $(VIEW_CASE_DIR)/no_transition.lib
	@for edit in port_dropped ideal_raised other_transition; do \
	  sed -f tests/cases/handoff_arcs_$$edit.sed $(VIEW_CASE_ARCS_func) > $(VIEW_CASE_DIR)/arcs_$$edit.tsv; done
	@for file in shifted.lib held.lib no_transition.lib arcs_port_dropped.tsv arcs_ideal_raised.tsv arcs_other_transition.tsv; do \
	  ! cmp -s $(VIEW_CASE_DIR)/$$file $(call signoff_view,evb_beam,115,func,slow) && ! cmp -s $(VIEW_CASE_DIR)/$$file \
	    $(call signoff_view,evb_beam,115,shift,slow) && ! cmp -s $(VIEW_CASE_DIR)/$$file $(VIEW_CASE_ARCS_func) || \
	    { echo "the edit for $$file changed nothing"; exit 1; }; done
	$(call view_case,truncated,func,tests/cases/handoff_view_truncated.lib,$(VIEW_CASE_ARCS_func),^  the timer cannot read tests/cases/handoff_view_truncated.lib,1)
	$(call view_case,shifted,func,$(VIEW_CASE_DIR)/shifted.lib,$(VIEW_CASE_ARCS_func),^  rec_ready setup rise at slew 0: the view is [0-9.]* ps off the layout under the view.s condition$$,1)
	$(call view_case,held,shift,$(VIEW_CASE_DIR)/held.lib,$(VIEW_CASE_ARCS_shift),^  scan_en \(setup\|hold\) \(rise\|fall\) at slew [0-9.]*: the arc is missing in the view$$,8)
	$(call view_case,no_transition,func,$(VIEW_CASE_DIR)/no_transition.lib,$(VIEW_CASE_ARCS_func),has no table template indexed by a pin transition,1)
	$(call view_case,port_dropped,func,$(call signoff_view,evb_beam,115,func,slow),$(VIEW_CASE_DIR)/arcs_port_dropped.tsv,^  rec_ready .*: the arc is missing in the layout$$,8)
	$(call view_case,ideal_raised,func,$(call signoff_view,evb_beam,115,func,slow),$(VIEW_CASE_DIR)/arcs_ideal_raised.tsv,^  rec_ready setup rise at slew 0: the view is [0-9.]* ps below the layout with ideal inputs$$,1)
	$(call view_case,other_transition,func,$(call signoff_view,evb_beam,115,func,slow),$(VIEW_CASE_DIR)/arcs_other_transition.tsv,^  the layout was measured with the other inputs at,1)

# The order check given the fast SPEF as the slow one must fail, naming a net.
spef-order-case: scripts/handoff/spef_order.py scripts/handoff/signoff_spef.py
	@mkdir -p $(VIEW_CASE_DIR)
	@fast=$$($(PYTHON) scripts/handoff/signoff_spef.py $(HANDOFF_RUN_evb_beam_115) fast) && \
	typ=$$($(PYTHON) scripts/handoff/signoff_spef.py $(HANDOFF_RUN_evb_beam_115) typ) && \
	{ $(PYTHON) scripts/handoff/spef_order.py --slow $$fast --typ $$typ --fast $$fast --report $(VIEW_CASE_DIR)/spef_fast_as_slow.txt \
	  > $(VIEW_CASE_DIR)/spef_fast_as_slow.log 2>&1; status=$$?; grep -m2 '^FAIL\|^  net' $(VIEW_CASE_DIR)/spef_fast_as_slow.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: [0-9]* faults$$' $(VIEW_CASE_DIR)/spef_fast_as_slow.txt && \
	  grep -q '^  net [^ ]*: capacitance slow [0-9.e-]* typ [0-9.e-]* fast [0-9.e-]* pF$$' $(VIEW_CASE_DIR)/spef_fast_as_slow.txt; then \
	  echo "the SPEF order check failed with the fast file as the slow one, as it must"; \
	else echo "the SPEF order check did not fail with the fast file as the slow one"; exit 1; fi; }
	@for edit in no_units unparsed; do \
	  slow=$$($(PYTHON) scripts/handoff/signoff_spef.py $(HANDOFF_RUN_evb_beam_115) slow) && \
	  typ=$$($(PYTHON) scripts/handoff/signoff_spef.py $(HANDOFF_RUN_evb_beam_115) typ) && \
	  fast=$$($(PYTHON) scripts/handoff/signoff_spef.py $(HANDOFF_RUN_evb_beam_115) fast) && \
	  sed -f tests/cases/spef_order_$$edit.sed $$typ > $(VIEW_CASE_DIR)/typ_$$edit.spef && \
	  ! cmp -s $$typ $(VIEW_CASE_DIR)/typ_$$edit.spef || { echo "tests/cases/spef_order_$$edit.sed changed nothing"; exit 1; }; \
	  $(PYTHON) scripts/handoff/spef_order.py --slow $$slow --typ $(VIEW_CASE_DIR)/typ_$$edit.spef --fast $$fast \
	    --report $(VIEW_CASE_DIR)/spef_$$edit.txt > $(VIEW_CASE_DIR)/spef_$$edit.log 2>&1; status=$$?; \
	  grep -m1 '^FAIL' $(VIEW_CASE_DIR)/spef_$$edit.txt $(VIEW_CASE_DIR)/spef_$$edit.log; \
	  if [ $$status -eq 1 ] && grep -q -e 'the header has no \*C_UNIT' -e 'not understood' \
	    $(VIEW_CASE_DIR)/spef_$$edit.txt $(VIEW_CASE_DIR)/spef_$$edit.log; then \
	    echo "the SPEF order check failed on tests/cases/spef_order_$$edit.sed, as it must"; \
	  else echo "the SPEF order check did not fail on tests/cases/spef_order_$$edit.sed"; exit 1; fi; done

# A run folder whose slow SPEF lacks its first net must stop the layout's session of the
# check, and the writing of a view.
UNANNOTATED_RUN := $(VIEW_CASE_DIR)/run_unannotated
check-views-unannotated-case: THREADS = $(VIEW_THREADS)
check-views-unannotated-case: scripts/handoff/layout_arcs.tcl tests/cases/spef_first_net_dropped.sed $(call signoff_view,evb_beam,115,func,slow)
	@rm -rf $(UNANNOTATED_RUN) && mkdir -p $(UNANNOTATED_RUN)/parasitics
	@cd $(HANDOFF_RUN_evb_beam_115) && find timing -name sta.tcl -exec cp --parents {} $(abspath $(UNANNOTATED_RUN)) \;
	@slow=$$($(PYTHON) scripts/handoff/signoff_spef.py $(HANDOFF_RUN_evb_beam_115) slow) && \
	sed -f tests/cases/spef_first_net_dropped.sed $$slow > $(UNANNOTATED_RUN)/parasitics/$$(basename $$slow)
	@$(call layout_arcs_session,evb_beam,115,func,slow,$(VIEW_CASE_DIR)/unannotated.tsv,$(UNANNOTATED_RUN)) \
	  > $(VIEW_CASE_DIR)/unannotated.log 2>&1; status=$$?; grep -m1 'loaded nets without full parasitics' $(VIEW_CASE_DIR)/unannotated.log; \
	if [ $$status -ne 0 ] && [ ! -f $(VIEW_CASE_DIR)/unannotated.tsv ] && \
	  grep -q '1 loaded nets without full parasitics' $(VIEW_CASE_DIR)/unannotated.log; then \
	  echo "the layout's session stopped on a loaded net without parasitics, as it must"; \
	else echo "the layout's session did not stop on a loaded net without parasitics"; exit 1; fi
	@rm -rf $(VIEW_CASE_DIR)/view_unannotated && mkdir -p $(VIEW_CASE_DIR)/view_unannotated
	@$(VIEW_ENV_evb_beam) SPEED_GRADE=115 VIEW_MODE=func CORNER=slow VIEWS_DIR=$(VIEW_CASE_DIR)/view_unannotated \
	  ODB_FILE=$(HANDOFF_DB_evb_beam) SPEF_FILE=$$(ls $(UNANNOTATED_RUN)/parasitics/*.spef) $(PNR_RUN) scripts/handoff/signoff_view.tcl \
	  > $(VIEW_CASE_DIR)/view_unannotated.log 2>&1; status=$$?; grep -m1 'loaded nets without full parasitics' $(VIEW_CASE_DIR)/view_unannotated.log; \
	if [ $$status -ne 0 ] && [ -z "$$(ls $(VIEW_CASE_DIR)/view_unannotated/*.lib 2>/dev/null)" ] && \
	  grep -q '1 loaded nets without full parasitics' $(VIEW_CASE_DIR)/view_unannotated.log; then \
	  echo "the view was not written from a SPEF that leaves a loaded net out, as it must"; \
	else echo "a view was written from a SPEF that leaves a loaded net out"; exit 1; fi

# The top's slow functional view written from the fast SPEF of the same run and layout
# must fail against the layout, on an arc away from the strobe pins.
VIEW_FAST_CASE_DIR := $(call view_check_dir,puppis_evb,115)/cases
VIEW_FAST_CASE_ARCS := $(call view_check_dir,puppis_evb,115)/layout_arcs_func_slow.tsv
check-views-signoff-case: THREADS = $(VIEW_THREADS)
check-views-signoff-case: $(VIEW_FAST_CASE_ARCS) scripts/handoff/signoff_view.tcl \
    scripts/handoff/check_views.tcl
	@rm -rf $(VIEW_FAST_CASE_DIR) && mkdir -p $(VIEW_FAST_CASE_DIR)
	$(call logged,$(VIEW_FAST_CASE_DIR)/view.log,$(VIEW_ENV_puppis_evb) $(call top_view_libs,115,func) SPEED_GRADE=115 \
	  VIEW_MODE=func CORNER=slow VIEWS_DIR=$(VIEW_FAST_CASE_DIR) ODB_FILE=$(HANDOFF_DB_puppis_evb) \
	  SPEF_FILE=$(call signoff_spef,puppis_evb,115,fast) $(PNR_RUN) scripts/handoff/signoff_view.tcl)
	@$(call view_check_session,puppis_evb,func,slow,$(VIEW_FAST_CASE_DIR)/puppis_evb_slow.lib,$(VIEW_FAST_CASE_DIR)/report.txt,router,$(VIEW_FAST_CASE_ARCS)) \
	  > $(VIEW_FAST_CASE_DIR)/report.log 2>&1; status=$$?; \
	grep -m3 '^FAIL\|^  m_axis_tvalid late' $(VIEW_FAST_CASE_DIR)/report.txt; \
	if [ $$status -eq 1 ] && grep -q '^  m_axis_tvalid late rise at slew 0: the view is -[0-9.]* ps off the layout' \
	  $(VIEW_FAST_CASE_DIR)/report.txt; then \
	  echo "the view check failed on the slow view written from the fast SPEF, at m_axis_tvalid, as it must"; \
	else echo "the view check did not fail at m_axis_tvalid on the slow view written from the fast SPEF"; exit 1; fi

# The top's slow shift view rewritten from its measured tables with one point of
# mbist_fail's late rise table dropped must stop, naming the output and the point.
OUTPUT_TABLES_CASE_DIR := $(call view_check_dir,puppis_evb,115)/cases_output_tables
OUTPUT_TABLES_WRITER := $(VIEWS_DIR)/puppis_evb/115/writer/puppis_evb_shift_slow
.PHONY: output-tables-case
output-tables-case: $(call signoff_view,puppis_evb,115,shift,slow) scripts/handoff/output_tables.py \
    tests/cases/output_tables_point_dropped.sed
	@rm -rf $(OUTPUT_TABLES_CASE_DIR) && mkdir -p $(OUTPUT_TABLES_CASE_DIR)
	@sed -f tests/cases/output_tables_point_dropped.sed $(OUTPUT_TABLES_WRITER).measured.tsv \
	  > $(OUTPUT_TABLES_CASE_DIR)/measured.tsv
	@! cmp -s $(OUTPUT_TABLES_WRITER).measured.tsv $(OUTPUT_TABLES_CASE_DIR)/measured.tsv || \
	  { echo "tests/cases/output_tables_point_dropped.sed changed nothing"; exit 1; }
	@$(PYTHON) scripts/handoff/output_tables.py rewrite $(OUTPUT_TABLES_WRITER).lib $(OUTPUT_TABLES_WRITER).grid.tsv \
	  $(OUTPUT_TABLES_CASE_DIR)/measured.tsv $(OUTPUT_TABLES_CASE_DIR)/view.lib $(OUTPUT_TABLES_CASE_DIR)/report.txt \
	  > $(OUTPUT_TABLES_CASE_DIR)/rewrite.log 2>&1; status=$$?; cat $(OUTPUT_TABLES_CASE_DIR)/rewrite.log; \
	if [ $$status -eq 1 ] && [ ! -f $(OUTPUT_TABLES_CASE_DIR)/view.lib ] && \
	  grep -q '^FAIL: .* has no late rise arrival at output mbist_fail for transition 0 and load 0\.[0-9]*$$' \
	  $(OUTPUT_TABLES_CASE_DIR)/rewrite.log; then \
	  echo "the output tables stopped at the missing point, as they must"; \
	else echo "the output tables were written with a point missing"; exit 1; fi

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
