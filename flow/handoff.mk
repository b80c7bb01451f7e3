# HAND-OFF VIEWS
# The layouts, the partition's views, the sign-off runs and the reports are read as they
# stand and never rebuilt from here, so a missing or stale one stops the build. What is
# made here follows the content of the final databases.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_BEAM_RUN ?= $(SIGNOFF_OUT)/evb_beam
HANDOFF_TOP_RUN ?= $(SIGNOFF_OUT)/puppis_evb
HANDOFF_LEVELS := evb_beam puppis_evb
HANDOFF_TIMERS := router sta
POWER_FINAL_DIR := $(CHECKS_DIR)/power/final
POWER_FINAL_REPORT := $(CHECKS_DIR)/power_final.txt
POWER_WORKLOADS := idle onebeam workload bist
KIT_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Every layer from Metal1, which holds the rails, up to a level's top routing layer.
IHP_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
# $(call layers_up_to,LAYER,LAYERS)
layers_up_to = $(if $(2),$(firstword $(2)) $(if $(filter $(1),$(firstword $(2))),,$(call layers_up_to,$(1),$(wordlist 2,99,$(2)))))
top_layer = $(patsubst MAX_ROUTING_LAYER=%,%,$(filter MAX_ROUTING_LAYER=%,$(1)))

# $(call content_stamp,FILES,SETTINGS): as stamp, for inputs that are no prerequisites
define content_stamp
	$(call require_files,$(1))
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# TOP VIEWS
# LEF of the routed top and one Liberty view per corner, each in a session of its own with
# the partition's view of that corner.
TOP_VIEWS_DIR := $(TOP_DIR)/views
TOP_VIEW_ENV := $(TOP_ENV) VIEWS_DIR=$(TOP_VIEWS_DIR) \
  TYP_LIB_FILES="$(call corner_libs,typ_1p20V_25C,typ_1p20V_25C,$(SRAM_SP) $(SRAM_DP)) $(BEAM_DIR)/views/evb_beam_typ.lib" \
  FAST_LIB_FILES="$(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C,$(SRAM_SP) $(SRAM_DP)) $(BEAM_FAST_LIB)"
.PHONY: top-abstract
top-abstract: $(foreach corner,$(CORNERS),$(TOP_VIEWS_DIR)/puppis_evb_$(corner).lib)
$(TOP_VIEWS_DIR)/inputs_%.sha: flow/puppis_evb/abstract.tcl flow/common/views.tcl $(TOP_SDC) FORCE
	$(call content_stamp,$(TOP_DIR)/final.odb $(BEAM_DIR)/views/evb_beam_$*.lib $(filter-out FORCE,$^),$(TOP_VIEW_ENV))
$(TOP_VIEWS_DIR)/puppis_evb_%.lib: THREADS = $(HANDOFF_THREADS)
$(TOP_VIEWS_DIR)/puppis_evb_%.lib: $(TOP_VIEWS_DIR)/inputs_%.sha
	$(call logged,$(TOP_VIEWS_DIR)/logs/abstract_$*.log,$(TOP_VIEW_ENV) CORNER=$* $(PNR_RUN) flow/puppis_evb/abstract.tcl)
$(TOP_VIEWS_DIR)/puppis_evb.lef: $(TOP_VIEWS_DIR)/puppis_evb_slow.lib
.PRECIOUS: $(TOP_VIEWS_DIR)/inputs_%.sha

# LEVELS
HANDOFF_DB_evb_beam := $(BEAM_DIR)/6_final.odb
HANDOFF_DB_puppis_evb := $(TOP_DIR)/final.odb
HANDOFF_NETLIST_evb_beam := $(BEAM_DIR)/6_final.v
HANDOFF_NETLIST_puppis_evb := $(TOP_DIR)/final.v
HANDOFF_LAYOUT_evb_beam := $(BEAM_DIR)/final
HANDOFF_LAYOUT_puppis_evb := $(TOP_DIR)/final
HANDOFF_VIEWS_evb_beam := $(BEAM_DIR)/views
HANDOFF_VIEWS_puppis_evb := $(TOP_VIEWS_DIR)
HANDOFF_WORK_evb_beam := $(BEAM_DIR)/handoff_work
HANDOFF_WORK_puppis_evb := $(TOP_DIR)/handoff_work
HANDOFF_ENV_evb_beam := $(BEAM_ENV) $(BEAM_FINISH)
HANDOFF_ENV_puppis_evb := $(TOP_VIEW_ENV) $(TOP_FINISH)
HANDOFF_RUN_evb_beam = $(HANDOFF_BEAM_RUN)
HANDOFF_RUN_puppis_evb = $(HANDOFF_TOP_RUN)
HANDOFF_LAYERS_evb_beam := $(call layers_up_to,$(call top_layer,$(BEAM_PLACE)),$(IHP_LAYERS))
HANDOFF_LAYERS_puppis_evb := $(call layers_up_to,$(call top_layer,$(TOP_PLACE)),$(IHP_LAYERS))
HANDOFF_MACROS_evb_beam := $(SRAM_SP)
HANDOFF_MACROS_puppis_evb := $(SRAM_SP) $(SRAM_DP)
HANDOFF_BLOCKS_puppis_evb := evb_beam=$(BEAM_DIR)/final.gds

# VIEW CHECK
# Setup and hold at three inputs and the late and early clock-to-output at three outputs,
# from the view read back in the router's timer and in OpenSTA, against the final database
# with its extracted wires and the SDC that the view was written from. Each arc is taken
# with ideal and with 0.15 ns edges at the data and clock ports, and the outputs drive
# 10 fF. Every arc must agree within 10 ps, a tenth of the 0.1 ns hold margin that the
# top's repair keeps. Interpolation in the view's tables and their five digits account for
# about 1 ps, so a larger gap means a view that does not describe its layout.
HANDOFF_INPUTS_evb_beam := rec_ready:clk det_valid[0]:clk cfg_wdata[0]:clk
HANDOFF_OUTPUTS_evb_beam := rec_valid:clk det_ready[0]:clk cfg_rdata[3]:clk
HANDOFF_INPUTS_puppis_evb := det_valid[0]:clk m_axis_tready:clk s_axil_wdata[0]:axil_clk
HANDOFF_OUTPUTS_puppis_evb := m_axis_tvalid:clk det_ready[0]:clk s_axil_rdata[0]:axil_clk
VIEW_BAR_NS := 0.010
VIEW_SLEWS := 0 0.15
VIEW_LOAD := 0.010

# $(call view_arcs,LEVEL): the arcs and conditions of both sessions
view_arcs = DESIGN_NAME=$(1) INPUT_ARCS="$(HANDOFF_INPUTS_$(1))" OUTPUT_ARCS="$(HANDOFF_OUTPUTS_$(1))" \
  SLEWS="$(VIEW_SLEWS)" OUTPUT_LOAD=$(VIEW_LOAD) BAR_NS=$(VIEW_BAR_NS)
# $(call view_session,LEVEL,CORNER,VIEW,REPORT,TIMER): a view read back and compared
view_session = $(call view_arcs,$(1)) CORNER=$(2) VIEW_FILE=$(3) REPORT_FILE=$(4) \
  ARCS_FILE=$(HANDOFF_WORK_$(1))/layout_arcs_$(2).tsv LAYOUT_SOURCE="$(HANDOFF_DB_$(1)) with $(HANDOFF_WORK_$(1))/$(1)_$(2).spef" \
  VIEW_LEFS="$(if $(filter sta,$(5)),,$(TOP_TECH_LEF) $(HANDOFF_VIEWS_$(1))/$(1).lef)" \
  VIEW_READER="$(if $(filter sta,$(5)),OpenSTA,the router's timer)" \
  $(if $(filter sta,$(5)),$(STA) -no_splash -exit,$(PNR_RUN)) scripts/handoff/check_views.tcl

# $(call view_check,LEVEL,CORNER,TIMER): one session, which writes a report with a verdict
define view_check
$(HANDOFF_WORK_$(1))/views_$(2)_$(3).txt: THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK_$(1))/views_$(2)_$(3).txt: $(HANDOFF_WORK_$(1))/layout_arcs_$(2).tsv scripts/handoff/check_views.tcl \
    scripts/handoff/port_arcs.tcl FORCE
	@mkdir -p $(HANDOFF_WORK_$(1))/logs
	@rm -f $$@
	-@$$(call view_session,$(1),$(2),$(HANDOFF_VIEWS_$(1))/$(1)_$(2).lib,$$@,$(3)) > $(HANDOFF_WORK_$(1))/logs/views_$(2)_$(3).log 2>&1
	@grep -q -e '^PASS$$$$' -e '^FAIL: ' $$@ 2>/dev/null || { tail -20 $(HANDOFF_WORK_$(1))/logs/views_$(2)_$(3).log; \
	  echo "the view check did not run, see $(HANDOFF_WORK_$(1))/logs/views_$(2)_$(3).log"; exit 1; }
endef

# $(call handoff_level,LEVEL)
define handoff_level
# WIRES, NETLIST AND CONSTRAINTS
$(HANDOFF_WORK_$(1))/inputs.sha: flow/common/spef.tcl flow/common/views.tcl scripts/handoff/netlist.tcl \
    scripts/handoff/mode_sdc.tcl $(wildcard constraints/$(1)_*.sdc) FORCE
	$$(call content_stamp,$(HANDOFF_DB_$(1)) $$(filter-out FORCE,$$^),$(HANDOFF_ENV_$(1)))
$(HANDOFF_WORK_$(1))/$(1)_slow.spef: THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK_$(1))/$(1)_slow.spef: $(HANDOFF_WORK_$(1))/inputs.sha
	$$(call logged,$(HANDOFF_WORK_$(1))/logs/spef.log,$(HANDOFF_ENV_$(1)) STAGE_ODB=$(HANDOFF_DB_$(1)) \
	  SPEF_FILES="$(foreach corner,$(CORNERS),$(HANDOFF_WORK_$(1))/$(1)_$(corner).spef)" $$(PNR_RUN) flow/common/spef.tcl)
$(HANDOFF_WORK_$(1))/$(1)_typ.spef $(HANDOFF_WORK_$(1))/$(1)_fast.spef: $(HANDOFF_WORK_$(1))/$(1)_slow.spef
$(HANDOFF_WORK_$(1))/$(1).pg.v $(HANDOFF_WORK_$(1))/sdc/$(1)_%.sdc: THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK_$(1))/$(1).pg.v: $(HANDOFF_WORK_$(1))/inputs.sha
	$$(call logged,$(HANDOFF_WORK_$(1))/logs/netlist.log,$(HANDOFF_ENV_$(1)) ODB_FILE=$(HANDOFF_DB_$(1)) \
	  NETLIST_FILE=$$@ $$(PNR_RUN) scripts/handoff/netlist.tcl)
$(HANDOFF_WORK_$(1))/sdc/$(1)_%.sdc: $(HANDOFF_WORK_$(1))/inputs.sha
	@mkdir -p $$(@D)
	$$(call logged,$(HANDOFF_WORK_$(1))/logs/sdc_$$*.log,$(HANDOFF_ENV_$(1)) ODB_FILE=$(HANDOFF_DB_$(1)) \
	  SDC_FILE=constraints/$(1)_$$*.sdc SDC_OUT=$$@ $$(PNR_RUN) scripts/handoff/mode_sdc.tcl)
HANDOFF_MADE_$(1) := $(foreach corner,$(CORNERS),$(HANDOFF_WORK_$(1))/$(1)_$(corner).spef) $(HANDOFF_WORK_$(1))/$(1).pg.v \
  $(foreach mode,$(MODES),$(HANDOFF_WORK_$(1))/sdc/$(1)_$(mode).sdc)

# LEF CHECK
# Obstructions on every layer that the level routes, VDD and VSS pins with shapes, and a
# pin for every port of the netlist.
.PHONY: check-handoff-lef-$(1)
check-handoff-lef-$(1): scripts/handoff/check_lef.py $(if $(filter puppis_evb,$(1)),$(TOP_VIEWS_DIR)/puppis_evb.lef)
	$$(call require_files,$(HANDOFF_VIEWS_$(1))/$(1).lef $(HANDOFF_NETLIST_$(1)))
	@mkdir -p $(HANDOFF_WORK_$(1))
	$$(PYTHON) scripts/handoff/check_lef.py $(HANDOFF_VIEWS_$(1))/$(1).lef --macro $(1) \
	  $(foreach layer,$(HANDOFF_LAYERS_$(1)),--layer $(layer)) --power VDD --ground VSS \
	  --netlist $(HANDOFF_NETLIST_$(1)) --report $(HANDOFF_WORK_$(1))/lef_check.txt

# VIEWS AGAINST THE LAYOUT
$(HANDOFF_WORK_$(1))/layout_arcs_%.tsv: THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK_$(1))/layout_arcs_%.tsv: $(HANDOFF_WORK_$(1))/$(1)_%.spef \
    $(if $(filter puppis_evb,$(1)),$(TOP_VIEWS_DIR)/puppis_evb_%.lib) scripts/handoff/layout_arcs.tcl \
    scripts/handoff/port_arcs.tcl FORCE
	$$(call require_files,$(HANDOFF_VIEWS_$(1))/$(1)_$$*.lib $(HANDOFF_VIEWS_$(1))/constraints_$$*/$(1)_func.sdc)
	$$(call logged,$(HANDOFF_WORK_$(1))/logs/layout_arcs_$$*.log,$(HANDOFF_ENV_$(1)) $$(call view_arcs,$(1)) \
	  CORNER=$$* ODB_FILE=$(HANDOFF_DB_$(1)) SPEF_FILE=$$< SDC_FILE=$(HANDOFF_VIEWS_$(1))/constraints_$$*/$(1)_func.sdc \
	  ARCS_FILE=$$@ $$(PNR_RUN) scripts/handoff/layout_arcs.tcl)
VIEW_REPORTS_$(1) := $(foreach corner,$(CORNERS),$(foreach timer,$(HANDOFF_TIMERS),$(HANDOFF_WORK_$(1))/views_$(corner)_$(timer).txt))
.PHONY: check-views-$(1)
check-views-$(1): $$(VIEW_REPORTS_$(1))
	@cat $$^ > $(HANDOFF_WORK_$(1))/view_check.txt
	@grep -h -e '^Timing view' -e '^largest' -e '^PASS' -e '^FAIL' $$^
	@for report in $$^; do grep -q '^PASS$$$$' $$$$report || { echo "FAIL: a view of $(1) is off its layout"; exit 1; }; done
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),$(foreach timer,$(HANDOFF_TIMERS),\
  $(eval $(call view_check,$(level),$(corner),$(timer))))))

# INPUTS
# The sign-off runs must have read these layouts, and the reports must be of them.
# $(call same_layout,RUN,DEF): the run's exported DEF is the DEF, but for comment lines
same_layout = [ "$$(grep -v '^\#' $(1)/layout/final.def | sha256sum)" = "$$(grep -v '^\#' $(2) | sha256sum)" ] || \
  { echo "$(1) is not of the layout $(2): name its run by HANDOFF_BEAM_RUN and HANDOFF_TOP_RUN"; exit 1; }
HANDOFF_BEAM_VIEWS := $(BEAM_DIR)/views/evb_beam.lef $(foreach corner,$(CORNERS),$(BEAM_DIR)/views/evb_beam_$(corner).lib)
HANDOFF_REPORTS := $(POWER_FINAL_REPORT) $(POWER_FINAL_DIR)/results.txt $(POWER_FINAL_DIR)/power_table.txt \
  $(foreach run,$(POWER_WORKLOADS),$(POWER_FINAL_DIR)/$(run).log) $(LEVELS_DIR)/ir_levels.txt

.PHONY: handoff-inputs
handoff-inputs:
	$(call require_files,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DB_$(level)) $(HANDOFF_NETLIST_$(level)) \
	  $(HANDOFF_LAYOUT_$(level)).def $(HANDOFF_LAYOUT_$(level)).gds $(HANDOFF_RUN_$(level))/layout/final.def \
	  $(foreach rail,VDD VSS,$(HANDOFF_RUN_$(level))/ir/$(rail).log $(HANDOFF_RUN_$(level))/ir/$(rail).voltage.csv)) \
	  $(HANDOFF_BEAM_VIEWS) $(HANDOFF_REPORTS))
	@for view in $(HANDOFF_BEAM_VIEWS); do [ $$view -nt $(BEAM_DIR)/6_final.odb ] || \
	  { echo "$$view is older than $(BEAM_DIR)/6_final.odb: run make abstract"; exit 1; }; done
	@for netlist in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_NETLIST_$(level))); do [ $(POWER_FINAL_REPORT) -nt $$netlist ] || \
	  { echo "$(POWER_FINAL_REPORT) is older than $$netlist: run make check-power-final"; exit 1; }; done
	@grep -q '^netlists: $(BEAM_DIR)/6_final.v, $(TOP_DIR)/final.v$$' $(POWER_FINAL_REPORT) || \
	  { echo "$(POWER_FINAL_REPORT) is not of the final netlists: run make check-power-final"; exit 1; }
	@$(foreach level,$(HANDOFF_LEVELS),grep -q '^$(level)  *$(HANDOFF_RUN_$(level))  ' $(LEVELS_DIR)/ir_levels.txt || \
	  { echo "$(LEVELS_DIR)/ir_levels.txt is not of $(HANDOFF_RUN_$(level)): run make check-ir-levels with LEVELS_BEAM_RUN and LEVELS_TOP_RUN"; exit 1; };)
	@$(foreach level,$(HANDOFF_LEVELS),$(call same_layout,$(HANDOFF_RUN_$(level)),$(HANDOFF_LAYOUT_$(level)).def);)
	@echo "hand-off inputs: layouts, partition views, power report and the sign-off runs $(HANDOFF_BEAM_RUN) and $(HANDOFF_TOP_RUN)"

# FOLDERS
# $(call handoff_folder,LEVEL)
define handoff_folder
.PHONY: handoff-folder-$(1)
handoff-folder-$(1):
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1)/sdc/written $(HANDOFF_DIR)/$(1)/power $(HANDOFF_DIR)/$(1)/ir $(HANDOFF_DIR)/$(1)/checks
	@cp $(HANDOFF_LAYOUT_$(1)).gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@cp $(HANDOFF_NETLIST_$(1)) $(HANDOFF_DIR)/$(1)/$(1).v
	@cp $(HANDOFF_VIEWS_$(1))/$(1).lef $(foreach corner,$(CORNERS),$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib \
	  $(HANDOFF_WORK_$(1))/$(1)_$(corner).spef) $(HANDOFF_WORK_$(1))/$(1).pg.v $(HANDOFF_DIR)/$(1)/
	@cp $(wildcard constraints/$(1)_*.sdc) $(HANDOFF_DIR)/$(1)/sdc/
	@cp $(foreach mode,$(MODES),$(HANDOFF_WORK_$(1))/sdc/$(1)_$(mode).sdc) $(HANDOFF_DIR)/$(1)/sdc/written/
	@cp $(filter-out $(LEVELS_DIR)/%,$(HANDOFF_REPORTS)) $(HANDOFF_DIR)/$(1)/power/
	@for rail in VDD VSS; do cp $(HANDOFF_RUN_$(1))/ir/$$$$rail.log $(HANDOFF_DIR)/$(1)/ir/$(1)_$$$$rail.log && \
	  cp $(HANDOFF_RUN_$(1))/ir/$$$$rail.voltage.csv $(HANDOFF_DIR)/$(1)/ir/$(1)_$$$$rail.voltage.csv || exit 1; done
	@cp $(LEVELS_DIR)/ir_levels.txt $(HANDOFF_DIR)/$(1)/ir/
	@cp $(HANDOFF_WORK_$(1))/lef_check.txt $(HANDOFF_WORK_$(1))/view_check.txt $(HANDOFF_DIR)/$(1)/checks/
	$$(PYTHON) scripts/handoff/write_note.py --level $(1) --gds $(HANDOFF_DIR)/$(1)/$(1).gds --database $(HANDOFF_DB_$(1)) \
	  $(foreach level,$(HANDOFF_LEVELS),--run $(HANDOFF_RUN_$(level))) --layers "$(HANDOFF_LAYERS_$(1))" \
	  --rules $(PLATFORM_DIR)/rcx_patterns.rules --kit-rules $(KIT_RCX_RULES) --power $(POWER_FINAL_REPORT) \
	  --check $(HANDOFF_DIR)/$(1)/checks/lef_check.txt --check $(HANDOFF_DIR)/$(1)/checks/view_check.txt \
	  $(foreach sdc,$(wildcard constraints/$(1)_*.sdc),--sdc $(sdc)) \
	  $(foreach macro,$(HANDOFF_MACROS_$(1)),--macro $(macro)=$(SRAM_DIR)/gds/$(macro).gds) \
	  $(foreach block,$(HANDOFF_BLOCKS_$(1)),--block $(block)) --out $(HANDOFF_DIR)/$(1)/README.txt
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_folder,$(level))))

# HAND-OFF
# The checks run to their end, the folders are written whatever they find, and a failed
# check then fails the build.
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),check-handoff-lef-$(level) check-views-$(level))
.PHONY: handoff check-views check-handoff-lef
check-views: $(foreach level,$(HANDOFF_LEVELS),check-views-$(level))
check-handoff-lef: $(foreach level,$(HANDOFF_LEVELS),check-handoff-lef-$(level))
handoff: THREADS = $(HANDOFF_THREADS)
handoff: handoff-inputs $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MADE_$(level))) $(TOP_VIEWS_DIR)/puppis_evb.lef
	@status=0; $(MAKE) --no-print-directory -k THREADS=$(HANDOFF_THREADS) $(HANDOFF_CHECKS) || status=1; \
	rm -rf $(HANDOFF_DIR); \
	$(MAKE) --no-print-directory $(foreach level,$(HANDOFF_LEVELS),handoff-folder-$(level)) || exit 1; \
	find $(HANDOFF_DIR) -type f | sort | xargs ls -l; \
	if [ $$status -ne 0 ]; then echo "FAIL: a check of the views failed, see checks/ in $(HANDOFF_DIR)/*"; exit 1; fi

# CASES
# The LEF check must fail on an abstract without TopMetal2 obstructions, without VSS and
# without a pin for b[1]. The view check must fail on a view that the timer cannot read,
# and on the partition's slow view with the setup of rec_ready moved at ideal edges.
HANDOFF_CASE_DIR := $(HANDOFF_WORK_evb_beam)/cases
.PHONY: check-handoff-cases check-handoff-lef-case check-views-case
check-handoff-cases: check-handoff-lef-case check-views-case

check-handoff-lef-case: scripts/handoff/check_lef.py tests/cases/handoff_lef_bad.lef tests/cases/handoff_lef_bad.v
	@mkdir -p $(HANDOFF_CASE_DIR)
	@$(PYTHON) scripts/handoff/check_lef.py tests/cases/handoff_lef_bad.lef --macro lef_case \
	  $(foreach layer,$(IHP_LAYERS),--layer $(layer)) --power VDD --ground VSS --netlist tests/cases/handoff_lef_bad.v \
	  --report $(HANDOFF_CASE_DIR)/lef_check.txt > /dev/null; status=$$?; cat $(HANDOFF_CASE_DIR)/lef_check.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: 3 faults' $(HANDOFF_CASE_DIR)/lef_check.txt && \
	  grep -q '^  no obstruction on TopMetal2$$' $(HANDOFF_CASE_DIR)/lef_check.txt && \
	  grep -q '^  no supply pin VSS$$' $(HANDOFF_CASE_DIR)/lef_check.txt && \
	  grep -q '^  netlist port b\[1\] has no pin$$' $(HANDOFF_CASE_DIR)/lef_check.txt; then \
	  echo "the LEF check failed on tests/cases/handoff_lef_bad.lef, as it must"; \
	else echo "the LEF check did not fail on tests/cases/handoff_lef_bad.lef as it must"; exit 1; fi

VIEW_CASE_SHIFTED := $(HANDOFF_CASE_DIR)/evb_beam_slow_shifted.lib
check-views-case: THREADS = $(HANDOFF_THREADS)
check-views-case: $(HANDOFF_WORK_evb_beam)/layout_arcs_slow.tsv scripts/handoff/check_views.tcl scripts/handoff/port_arcs.tcl \
    tests/cases/handoff_view_truncated.lib tests/cases/handoff_view_shifted_arc.sed
	@mkdir -p $(HANDOFF_CASE_DIR)
	@$(call view_session,evb_beam,slow,tests/cases/handoff_view_truncated.lib,$(HANDOFF_CASE_DIR)/truncated.txt,router) \
	  > $(HANDOFF_CASE_DIR)/truncated.log 2>&1; status=$$?; cat $(HANDOFF_CASE_DIR)/truncated.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: 1 faults' $(HANDOFF_CASE_DIR)/truncated.txt && \
	  grep -q '^  the timer cannot read tests/cases/handoff_view_truncated.lib' $(HANDOFF_CASE_DIR)/truncated.txt; then \
	  echo "the view check failed on tests/cases/handoff_view_truncated.lib, as it must"; \
	else echo "the view check did not fail on tests/cases/handoff_view_truncated.lib as it must"; exit 1; fi
	@sed -f tests/cases/handoff_view_shifted_arc.sed $(BEAM_DIR)/views/evb_beam_slow.lib > $(VIEW_CASE_SHIFTED)
	@! cmp -s $(BEAM_DIR)/views/evb_beam_slow.lib $(VIEW_CASE_SHIFTED) || \
	  { echo "tests/cases/handoff_view_shifted_arc.sed changed nothing in $(BEAM_DIR)/views/evb_beam_slow.lib"; exit 1; }
	@$(call view_session,evb_beam,slow,$(VIEW_CASE_SHIFTED),$(HANDOFF_CASE_DIR)/shifted.txt,router) \
	  > $(HANDOFF_CASE_DIR)/shifted.log 2>&1; status=$$?; tail -4 $(HANDOFF_CASE_DIR)/shifted.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: 1 faults' $(HANDOFF_CASE_DIR)/shifted.txt && \
	  grep -q '^  rec_ready setup rise at slew 0: the view is [0-9.]* ps off the layout' $(HANDOFF_CASE_DIR)/shifted.txt; then \
	  echo "the view check failed on the view edited by tests/cases/handoff_view_shifted_arc.sed, as it must"; \
	else echo "the view check did not fail on the view edited by tests/cases/handoff_view_shifted_arc.sed as it must"; exit 1; fi
