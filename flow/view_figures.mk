# VIEW FIGURES
# Release 1.3.1's record sets the timing views of the flow's own extraction (the
# partition's from its flow, the top's from release 1.3's hand-off) against those made
# from sign-off's SPEF. The figures go to $(DOCS_DIR). The settings of flow/views.mk are
# read here, so this file is included after it.
OLD_BEAM_VIEWS_DIR ?= $(BEAM_DIR)/views
OLD_TOP_VIEWS_DIR ?= $(RELEASE_ECO_DIR)/handoff/puppis_evb
NEW_VIEWS_DIR ?= $(VIEWS_DIR)
NEW_TOP_VIEWS_DIR ?= $(DOCS_DIR)/views/puppis_evb
FIGURE_TOP_DIR ?= $(RELEASE_ECO_DIR)/puppis_evb
FIGURE_RUN_115 ?= $(SIGNOFF_OUT)/partial_writes
FIGURE_RUN_125 ?= $(SIGNOFF_OUT)/partial_writes_125
FIGURE_THREADS := 1
TOP_VIEW_SCRIPT ?= scripts/handoff/signoff_view.tcl
TCLSH ?= tclsh

# $(call new_beam_view,GRADE,CORNER) and $(call new_top_view,GRADE,CORNER)
new_beam_view = $(NEW_VIEWS_DIR)/evb_beam/$(1)/evb_beam_$(2).lib
new_top_view = $(NEW_TOP_VIEWS_DIR)/$(1)/puppis_evb_$(2).lib

# TOP VIEWS FROM SIGN-OFF'S SPEF
# The functional view of release 1.3's top at each grade and corner, made as flow/views.mk
# makes the released top's, with the partition's new view of the same grade and corner.
# The sign-off run must be of this layout. Its age is not asked, because the ECO folder's
# database was written again after the run with the same DEF.
# $(call figure_top_env,GRADE,CORNER)
figure_top_env = $(HANDOFF_ENV_puppis_evb) \
  $(call uppercase,$(2))_LIB_FILES="$(call corner_libs,$(CELL_CORNER_$(2)),$(SRAM_CORNER_$(2)),$(SRAM_SP) $(SRAM_DP)) \
  $(call new_beam_view,$(1),$(2))" SPEED_GRADE=$(1) VIEW_MODE=func CORNER=$(2) VIEWS_DIR=$(NEW_TOP_VIEWS_DIR)/$(1) \
  RESULTS_DIR=$(NEW_TOP_VIEWS_DIR)/$(1) REPORTS_DIR=$(NEW_TOP_VIEWS_DIR)/$(1)/reports \
  ODB_FILE=$(FIGURE_TOP_DIR)/final.odb SPEF_FILE=$(FIGURE_RUN_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef

# $(call figure_run_layout,RUN,DEF,VARIABLE): the run's exported DEF is the DEF, but for comments
figure_run_layout = [ "$$(grep -v '^\#' $(1)/layout/final.def | sha256sum)" = "$$(grep -v '^\#' $(2) | sha256sum)" ] || \
  { echo "$(1) is not of the layout $(2): name the layout's runs by $(3)"; exit 1; }

define figure_top_view
$(NEW_TOP_VIEWS_DIR)/$(1)/inputs_$(2).sha: $(TOP_VIEW_SCRIPT) flow/common/views.tcl $(wildcard constraints/puppis_evb_*.sdc) \
    constraints/speed_grade.sdc $(call new_beam_view,$(1),$(2)) FORCE
	@test -f $(FIGURE_RUN_$(1))/report.json || { echo "no sign-off run $(FIGURE_RUN_$(1))"; exit 1; }
	@$$(call figure_run_layout,$(FIGURE_RUN_$(1)),$(FIGURE_TOP_DIR)/final.def,FIGURE_RUN_$(1))
	$$(call content_stamp,$(FIGURE_TOP_DIR)/final.odb $(FIGURE_RUN_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef \
	  $$(filter-out FORCE,$$^),$(call figure_top_env,$(1),$(2)))
$(call new_top_view,$(1),$(2)): THREADS = $(FIGURE_THREADS)
$(call new_top_view,$(1),$(2)): $(NEW_TOP_VIEWS_DIR)/$(1)/inputs_$(2).sha
	$$(call logged,$(NEW_TOP_VIEWS_DIR)/$(1)/logs/view_$(2).log,$(call figure_top_env,$(1),$(2)) $$(PNR_RUN) $(TOP_VIEW_SCRIPT))
.PRECIOUS: $(NEW_TOP_VIEWS_DIR)/$(1)/inputs_$(2).sha
endef
$(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),$(eval $(call figure_top_view,$(grade),$(corner)))))

.PHONY: view-figures view-top-views view-differences layer-rc view-paths view-figures-cases
view-figures: view-differences layer-rc view-paths
view-top-views: $(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),$(call new_top_view,$(grade),$(corner))))

# VIEW DIFFERENCES
# Every table of both levels' functional views, new minus old, at a slew of 0 ns and a
# load of 10 fF.
VIEW_PAIRS := $(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),\
  --pair evb_beam-$(grade)-$(corner) $(OLD_BEAM_VIEWS_DIR)/evb_beam_$(corner).lib $(call new_beam_view,$(grade),$(corner)) \
  --pair puppis_evb-$(grade)-$(corner) $(OLD_TOP_VIEWS_DIR)/puppis_evb_$(corner).lib $(call new_top_view,$(grade),$(corner))))
view-differences: scripts/handoff/compare_views.py view-top-views
	$(call require_files,$(filter %.lib,$(VIEW_PAIRS)))
	@mkdir -p $(DOCS_DIR)
	$(PYTHON) scripts/handoff/compare_views.py --slew-ns 0 --load-ff 10 $(VIEW_PAIRS) \
	  --out $(DOCS_DIR)/view_differences.txt > /dev/null
	@sed -n '3,/^$$/p' $(DOCS_DIR)/view_differences.txt

# LAYER RC
# The flow's set_layer_rc values in the units of the first Liberty that the flow reads,
# the kit's LEF, the via resistances that sign-off's extraction sets, and three nets of
# release 1.3's top in sign-off's SPEF and in the hand-off's own.
LAYER_RC_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LAYER_RC_EXTRACTION ?= $(SIGNOFF_OUT)/evb_beam/parasitics/$(SIGNOFF_CORNER_slow).tcl
LAYER_RC_SIGNOFF_SPEF ?= $(FIGURE_RUN_115)/parasitics/$(SIGNOFF_CORNER_slow).spef
LAYER_RC_FLOW_SPEF ?= $(OLD_TOP_VIEWS_DIR)/puppis_evb_slow.spef
LAYER_RC_SINK := u_beam0:clk
layer-rc: scripts/layer_rc.py
	$(call require_files,$(LAYER_RC_EXTRACTION) $(LAYER_RC_SIGNOFF_SPEF) $(LAYER_RC_FLOW_SPEF))
	@mkdir -p $(DOCS_DIR)
	$(PYTHON) scripts/layer_rc.py --set-rc $(PLATFORM_DIR)/setRC.tcl --liberty $(LAYER_RC_LIBERTY) --lef $(TOP_TECH_LEF) \
	  --extraction $(LAYER_RC_EXTRACTION) --signoff-spef $(LAYER_RC_SIGNOFF_SPEF) --flow-spef $(LAYER_RC_FLOW_SPEF) \
	  --sink $(LAYER_RC_SINK) --long-nets 2 --out $(DOCS_DIR)/layer_rc.txt

# WORST PATHS ON OLD AND NEW PARTITION VIEWS
# The changed top as sign-off times it, with sign-off's SPEF of the corner and each mode's
# SDC at the grade, one session per view set, grade, mode and corner. The tables give
# setup at the slow corner and hold at the fast one.
PATHS_AGREE_PS := 5

# The router's timer counts an output budget from its reference register at that
# register's early capture arrival plus the reconvergence credit, where sign-off's counts
# it from the late arrival, so in setup the paths that end at an output port come out
# short of sign-off's by the early and late spread of the tree at that register. It also
# gives the SRAMs' read data a slower edge, which costs some 10 ps on a path from them.
# PATHS_TIMER=openroad has OpenROAD's timer take the same sessions on the run's own
# database, which it reads where it cannot read the router's. Its tables go apart.
PATHS_TIMER ?= router
PATHS_DIR := $(DOCS_DIR)/view_paths$(if $(filter openroad,$(PATHS_TIMER)),_openroad)
PATHS_TABLE := $(PATHS_DIR).txt
paths_run = $(if $(filter openroad,$(PATHS_TIMER)),$(OPENROAD) -no_splash -threads $(THREADS) -exit,$(PNR_RUN))
paths_db = $(if $(filter openroad,$(PATHS_TIMER)),$(FIGURE_RUN_$(1))/layout/final.odb,$(FIGURE_TOP_DIR)/final.odb)
# $(call paths_libs,VIEWS,GRADE,CORNER)
paths_libs = $(call corner_libs,$(CELL_CORNER_$(3)),$(SRAM_CORNER_$(3)),$(SRAM_SP) $(SRAM_DP)) \
  $(if $(filter old,$(1)),$(OLD_BEAM_VIEWS_DIR)/evb_beam_$(3).lib,$(call new_beam_view,$(2),$(3)))
paths_rows = $(PATHS_DIR)/$(1)_$(2)_$(3)_$(4).tsv

# $(call view_paths_session,VIEWS,GRADE,MODE,CORNER)
define view_paths_session
$(call paths_rows,$(1),$(2),$(3),$(4)): THREADS = $(FIGURE_THREADS)
$(call paths_rows,$(1),$(2),$(3),$(4)): scripts/view_paths.tcl $(call paths_db,$(2)) \
    $(FIGURE_RUN_$(2))/parasitics/$(SIGNOFF_CORNER_$(4)).spef $(call paths_libs,$(1),$(2),$(4)) \
    constraints/puppis_evb_$(3).sdc constraints/puppis_evb_io.sdc constraints/speed_grade.sdc
	$$(call logged,$(PATHS_DIR)/logs/$(1)_$(2)_$(3)_$(4).log,VIEW_SET=$(1) SPEED_GRADE=$(2) MODE=$(3) CORNER=$(4) \
	  LIB_FILES="$(call paths_libs,$(1),$(2),$(4))" ODB_FILE=$(call paths_db,$(2)) \
	  SPEF_FILE=$(FIGURE_RUN_$(2))/parasitics/$(SIGNOFF_CORNER_$(4)).spef SDC_FILE=constraints/puppis_evb_$(3).sdc \
	  ROWS_FILE=$$@ $$(paths_run) scripts/view_paths.tcl)
endef
PATHS_ROWS := $(foreach views,old new,$(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(call paths_rows,$(views),$(grade),$(mode),$(corner))))))
$(foreach views,old new,$(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(eval $(call view_paths_session,$(views),$(grade),$(mode),$(corner)))))))

view-paths: $(PATHS_ROWS) scripts/view_paths.tcl
	$(call require_files,$(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(foreach check,setup hold,$(FIGURE_RUN_$(grade))/timing/$(mode)/$(SIGNOFF_CORNER_$(corner))/$(check).rpt)))))
	TABLE_FILE=$(PATHS_TABLE) ROW_FILES="$(PATHS_ROWS)" AGREE_PS=$(PATHS_AGREE_PS) \
	  SIGNOFF_RUNS="$(foreach grade,$(GRADES),$(grade) $(FIGURE_RUN_$(grade)))" \
	  SIGNOFF_CORNERS="slow $(SIGNOFF_CORNER_slow) fast $(SIGNOFF_CORNER_fast)" $(TCLSH) scripts/view_paths.tcl
	@cat $(PATHS_TABLE)

# CASES
# Each script must stop with a reason: the comparison on a truncated view and on a view of
# another cell, the layer table on an RC file with an option it does not know, and the
# timing on a truncated partition view.
FIGURE_CASE_DIR := $(DOCS_DIR)/cases
# $(call figure_case,NAME,COMMAND,REASON)
define figure_case
	@$(2) > $(FIGURE_CASE_DIR)/$(1).txt 2>&1; status=$$?; tail -3 $(FIGURE_CASE_DIR)/$(1).txt; \
	if [ $$status -eq 1 ] && grep -q '$(3)' $(FIGURE_CASE_DIR)/$(1).txt; then echo "$(1): failed, as it must"; \
	else echo "$(1): did not fail as it must (exit $$status)"; exit 1; fi
endef
view-figures-cases: THREADS = $(FIGURE_THREADS)
view-figures-cases: scripts/handoff/compare_views.py scripts/layer_rc.py scripts/view_paths.tcl tests/cases/handoff_view_truncated.lib \
    tests/cases/view_other_cell.lib tests/cases/layer_rc_unparsed.tcl
	$(call require_files,$(OLD_BEAM_VIEWS_DIR)/evb_beam_slow.lib $(LAYER_RC_EXTRACTION) $(LAYER_RC_SIGNOFF_SPEF) $(LAYER_RC_FLOW_SPEF))
	@mkdir -p $(FIGURE_CASE_DIR)
	$(call figure_case,compare_views_truncated,$(PYTHON) scripts/handoff/compare_views.py \
	  $(OLD_BEAM_VIEWS_DIR)/evb_beam_slow.lib tests/cases/handoff_view_truncated.lib,^FAIL: tests/cases/handoff_view_truncated.lib:28: a string has no end$$)
	$(call figure_case,compare_views_other_cell,$(PYTHON) scripts/handoff/compare_views.py \
	  $(OLD_BEAM_VIEWS_DIR)/evb_beam_slow.lib tests/cases/view_other_cell.lib,^FAIL: .* share no cell)
	$(call figure_case,layer_rc_unparsed,$(PYTHON) scripts/layer_rc.py --set-rc tests/cases/layer_rc_unparsed.tcl \
	  --liberty $(LAYER_RC_LIBERTY) --lef $(TOP_TECH_LEF) --extraction $(LAYER_RC_EXTRACTION) \
	  --signoff-spef $(LAYER_RC_SIGNOFF_SPEF) --flow-spef $(LAYER_RC_FLOW_SPEF),^FAIL: tests/cases/layer_rc_unparsed.tcl:2: .-resistence. is not understood$$)
	$(call figure_case,view_paths_truncated,VIEW_SET=old SPEED_GRADE=115 MODE=func CORNER=slow \
	  LIB_FILES="$(call corner_libs,$(CELL_CORNER_slow),$(SRAM_CORNER_slow),$(SRAM_SP) $(SRAM_DP)) tests/cases/handoff_view_truncated.lib" \
	  ODB_FILE=$(FIGURE_TOP_DIR)/final.odb SPEF_FILE=$(LAYER_RC_SIGNOFF_SPEF) SDC_FILE=constraints/puppis_evb_func.sdc \
	  ROWS_FILE=$(FIGURE_CASE_DIR)/view_paths_truncated.tsv $(PNR_RUN) scripts/view_paths.tcl,cannot read the Liberty file tests/cases/handoff_view_truncated.lib)
