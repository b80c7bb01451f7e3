# HAND-OFF VIEWS
# The layouts, the partition's views, the sign-off runs and the reports are read as they
# stand and never rebuilt from here, so a missing or stale one stops the build. What is
# made here follows the content of the final databases.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_JOBS ?= 4
HANDOFF_BEAM_RUN ?= $(SIGNOFF_OUT)/evb_beam
HANDOFF_TOP_RUN ?= $(SIGNOFF_OUT)/puppis_evb
HANDOFF_BEAM_RUN_115 = $(HANDOFF_BEAM_RUN)
HANDOFF_TOP_RUN_115 = $(HANDOFF_TOP_RUN)
HANDOFF_BEAM_RUN_125 ?= $(SIGNOFF_OUT)/evb_beam_125
HANDOFF_TOP_RUN_125 ?= $(SIGNOFF_OUT)/puppis_evb_125
HANDOFF_LEVELS := evb_beam puppis_evb
HANDOFF_TIMERS := router sta
# Power and IR reports of each speed grade, from the final netlists and that grade's runs
POWER_FINAL_DIR = $(CHECKS_DIR)/power/final/$(1)
POWER_FINAL_REPORT = $(CHECKS_DIR)/power_final_$(1).txt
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
HANDOFF_RUN_evb_beam_115 = $(HANDOFF_BEAM_RUN)
HANDOFF_RUN_puppis_evb_115 = $(HANDOFF_TOP_RUN)
HANDOFF_RUN_evb_beam_125 = $(HANDOFF_BEAM_RUN_125)
HANDOFF_RUN_puppis_evb_125 = $(HANDOFF_TOP_RUN_125)
HANDOFF_LAYERS_evb_beam := $(call layers_up_to,$(call top_layer,$(BEAM_PLACE)),$(IHP_LAYERS))
HANDOFF_LAYERS_puppis_evb := $(call layers_up_to,$(call top_layer,$(TOP_PLACE)),$(IHP_LAYERS))
HANDOFF_MACROS_evb_beam := $(SRAM_SP)
HANDOFF_MACROS_puppis_evb := $(SRAM_SP) $(SRAM_DP)
HANDOFF_BLOCKS_puppis_evb := evb_beam=$(BEAM_DIR)/final.gds

# VIEW CHECK
# Settings of the check of every view against its layout, in flow/views.mk. Every arc
# must agree within 10 ps, a tenth of the 0.1 ns hold margin that the top's repair keeps.
VIEW_MODES := func shift
VIEW_BAR_NS := 0.010
VIEW_SLEWS := 0 0.15
VIEW_LOAD := 0.010

# $(call handoff_level,LEVEL)
define handoff_level
# NETLIST AND CONSTRAINTS
# Each mode's SDC is written at both speed grades, as $(1)_MODE_GRADE.sdc. The SPEF files
# are sign-off's own and the views are made from them (flow/views.mk).
$(HANDOFF_WORK_$(1))/inputs.sha: flow/common/views.tcl scripts/handoff/netlist.tcl \
    scripts/handoff/mode_sdc.tcl $(wildcard constraints/$(1)_*.sdc) constraints/speed_grade.sdc FORCE
	$$(call content_stamp,$(HANDOFF_DB_$(1)) $$(filter-out FORCE,$$^),$(HANDOFF_ENV_$(1)))
$(HANDOFF_WORK_$(1))/$(1).pg.v $(HANDOFF_WORK_$(1))/sdc/$(1)_%.sdc: THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK_$(1))/$(1).pg.v: $(HANDOFF_WORK_$(1))/inputs.sha
	$$(call logged,$(HANDOFF_WORK_$(1))/logs/netlist.log,$(HANDOFF_ENV_$(1)) ODB_FILE=$(HANDOFF_DB_$(1)) \
	  NETLIST_FILE=$$@ $$(PNR_RUN) scripts/handoff/netlist.tcl)
$(HANDOFF_WORK_$(1))/sdc/$(1)_%.sdc: $(HANDOFF_WORK_$(1))/inputs.sha
	@mkdir -p $$(@D)
	$$(call logged,$(HANDOFF_WORK_$(1))/logs/sdc_$$*.log,$(HANDOFF_ENV_$(1)) ODB_FILE=$(HANDOFF_DB_$(1)) \
	  SDC_FILE=constraints/$(1)_$$(firstword $$(subst _, ,$$*)).sdc SPEED_GRADE=$$(lastword $$(subst _, ,$$*)) \
	  SDC_OUT=$$@ $$(PNR_RUN) scripts/handoff/mode_sdc.tcl)
HANDOFF_SDC_$(1) := $(foreach mode,$(MODES),$(foreach grade,$(GRADES),$(HANDOFF_WORK_$(1))/sdc/$(1)_$(mode)_$(grade).sdc))
HANDOFF_MADE_$(1) := $(HANDOFF_WORK_$(1))/$(1).pg.v $$(HANDOFF_SDC_$(1))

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

endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# INPUTS
# The sign-off runs must have read these layouts, and the reports must be of them.
# $(call same_layout,RUN,DEF): the run's exported DEF is the DEF, but for comment lines
same_layout = [ "$$(grep -v '^\#' $(1)/layout/final.def | sha256sum)" = "$$(grep -v '^\#' $(2) | sha256sum)" ] || \
  { echo "$(1) is not of the layout $(2): name its run by HANDOFF_BEAM_RUN and HANDOFF_TOP_RUN"; exit 1; }
HANDOFF_BEAM_VIEWS := $(BEAM_DIR)/views/evb_beam.lef $(foreach corner,$(CORNERS),$(BEAM_DIR)/views/evb_beam_$(corner).lib)
# $(call power_reports,GRADE)
power_reports = $(call POWER_FINAL_REPORT,$(1)) $(call POWER_FINAL_DIR,$(1))/results.txt \
  $(call POWER_FINAL_DIR,$(1))/power_table.txt $(foreach run,$(POWER_WORKLOADS),$(call POWER_FINAL_DIR,$(1))/$(run).log)
HANDOFF_REPORTS := $(foreach grade,$(GRADES),$(call power_reports,$(grade)) $(LEVELS_DIR)/ir_levels_$(grade).txt)

.PHONY: handoff-inputs
handoff-inputs:
	$(call require_files,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DB_$(level)) $(HANDOFF_NETLIST_$(level)) \
	  $(HANDOFF_LAYOUT_$(level)).def $(HANDOFF_LAYOUT_$(level)).gds $(foreach grade,$(GRADES),\
	  $(HANDOFF_RUN_$(level)_$(grade))/layout/final.def \
	  $(foreach corner,$(CORNERS),$(call signoff_spef,$(level),$(grade),$(corner))) \
	  $(foreach rail,VDD VSS,$(HANDOFF_RUN_$(level)_$(grade))/ir/$(rail).log $(HANDOFF_RUN_$(level)_$(grade))/ir/$(rail).voltage.csv))) \
	  $(HANDOFF_BEAM_VIEWS) $(HANDOFF_REPORTS))
	@for view in $(HANDOFF_BEAM_VIEWS); do [ $$view -nt $(BEAM_DIR)/6_final.odb ] || \
	  { echo "$$view is older than $(BEAM_DIR)/6_final.odb: run make abstract"; exit 1; }; done
	@$(foreach grade,$(GRADES),for netlist in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_NETLIST_$(level))); do \
	  [ $(call POWER_FINAL_REPORT,$(grade)) -nt $$netlist ] || \
	  { echo "$(call POWER_FINAL_REPORT,$(grade)) is older than $$netlist: run make check-power-final GRADE=$(grade)"; exit 1; }; done;)
	@$(foreach grade,$(GRADES),grep -q '^netlists: $(BEAM_DIR)/6_final.v, $(TOP_DIR)/final.v$$' $(call POWER_FINAL_REPORT,$(grade)) || \
	  { echo "$(call POWER_FINAL_REPORT,$(grade)) is not of the final netlists: run make check-power-final GRADE=$(grade)"; exit 1; };)
	@$(foreach grade,$(GRADES),$(foreach level,$(HANDOFF_LEVELS),grep -q '^$(level)  *$(HANDOFF_RUN_$(level)_$(grade))  ' \
	  $(LEVELS_DIR)/ir_levels_$(grade).txt || { echo "$(LEVELS_DIR)/ir_levels_$(grade).txt is not of $(HANDOFF_RUN_$(level)_$(grade)): \
	  run make check-ir-levels GRADE=$(grade) with that grade's runs"; exit 1; };))
	@$(foreach grade,$(GRADES),$(foreach level,$(HANDOFF_LEVELS),\
	  $(call same_layout,$(HANDOFF_RUN_$(level)_$(grade)),$(HANDOFF_LAYOUT_$(level)).def);))
	@echo "hand-off inputs: layouts, partition views, power reports and the sign-off runs \
	  $(foreach grade,$(GRADES),$(HANDOFF_BEAM_RUN_$(grade)) $(HANDOFF_TOP_RUN_$(grade)))"

# FOLDERS
# $(call handoff_folder,LEVEL)
define handoff_folder
.PHONY: handoff-folder-$(1)
handoff-folder-$(1):
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1)/sdc/written $(foreach grade,$(GRADES),$(HANDOFF_DIR)/$(1)/power/$(grade) \
	  $(HANDOFF_DIR)/$(1)/ir/$(grade)) $(HANDOFF_DIR)/$(1)/checks
	@cp $(HANDOFF_LAYOUT_$(1)).gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@cp $(HANDOFF_NETLIST_$(1)) $(HANDOFF_DIR)/$(1)/$(1).v
	@cp $(HANDOFF_VIEWS_$(1))/$(1).lef $(HANDOFF_WORK_$(1))/$(1).pg.v $(HANDOFF_DIR)/$(1)/
	@$(foreach grade,$(GRADES),mkdir -p $(HANDOFF_DIR)/$(1)/timing/$(grade) && \
	  cp $$(filter $$(VIEWS_DIR)/$(1)/$(grade)/%,$$(SIGNOFF_VIEWS_$(1))) $(HANDOFF_DIR)/$(1)/timing/$(grade)/ && \
	  $(foreach corner,$(CORNERS),cp $$(call signoff_spef,$(1),$(grade),$(corner)) \
	    $(HANDOFF_DIR)/$(1)/timing/$(grade)/$(1)_$(corner).spef &&) true || exit 1;)
	@cp $(wildcard constraints/$(1)_*.sdc) constraints/speed_grade.sdc $(HANDOFF_DIR)/$(1)/sdc/
	@cp $(HANDOFF_SDC_$(1)) $(HANDOFF_DIR)/$(1)/sdc/written/
	@$(foreach grade,$(GRADES),cp $(call power_reports,$(grade)) $(HANDOFF_DIR)/$(1)/power/$(grade)/ && \
	  cp $(LEVELS_DIR)/ir_levels_$(grade).txt $(HANDOFF_DIR)/$(1)/ir/$(grade)/ || exit 1;)
	@$(foreach grade,$(GRADES),for rail in VDD VSS; do \
	  cp $(HANDOFF_RUN_$(1)_$(grade))/ir/$$$$rail.log $(HANDOFF_DIR)/$(1)/ir/$(grade)/$(1)_$$$$rail.log && \
	  cp $(HANDOFF_RUN_$(1)_$(grade))/ir/$$$$rail.voltage.csv $(HANDOFF_DIR)/$(1)/ir/$(grade)/$(1)_$$$$rail.voltage.csv || exit 1; done;)
	@cp $(HANDOFF_WORK_$(1))/lef_check.txt $(HANDOFF_WORK_$(1))/view_check.txt $(HANDOFF_WORK_$(1))/spef_order.txt \
	  $(HANDOFF_DIR)/$(1)/checks/
	@cp $(CHECKS_DIR)/spares_$(1).csv $(HANDOFF_DIR)/$(1)/$(1)_spares.csv
	$$(PYTHON) scripts/handoff/write_note.py --level $(1) --gds $(HANDOFF_DIR)/$(1)/$(1).gds --database $(HANDOFF_DB_$(1)) \
	  $(foreach grade,$(GRADES),$(foreach level,$(HANDOFF_LEVELS),--run $(HANDOFF_RUN_$(level)_$(grade)))) \
	  --layers "$(HANDOFF_LAYERS_$(1))" --kit-rules $(KIT_RCX_RULES) \
	  $(foreach grade,$(GRADES),--view-run $(grade)=$(HANDOFF_RUN_$(1)_$(grade))) \
	  $(foreach grade,$(GRADES),--power $(call POWER_FINAL_REPORT,$(grade))) \
	  --check $(HANDOFF_DIR)/$(1)/checks/lef_check.txt --check $(HANDOFF_DIR)/$(1)/checks/view_check.txt \
	  --check $(HANDOFF_DIR)/$(1)/checks/spef_order.txt \
	  $(foreach sdc,$(wildcard constraints/$(1)_*.sdc),--sdc $(sdc)) $(foreach grade,$(GRADES),--grade $(grade)) \
	  $(foreach macro,$(HANDOFF_MACROS_$(1)),--macro $(macro)=$(SRAM_DIR)/gds/$(macro).gds) \
	  $(foreach block,$(HANDOFF_BLOCKS_$(1)),--block $(block)) --out $(HANDOFF_DIR)/$(1)/README.txt
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_folder,$(level))))

# HAND-OFF
# The checks run to their end, the folders are written whatever they find, and a failed
# check then fails the build.
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),check-handoff-lef-$(level) check-views-$(level) spef-order-$(level))
.PHONY: handoff check-views check-handoff-lef
check-views: $(foreach level,$(HANDOFF_LEVELS),check-views-$(level))
check-handoff-lef: $(foreach level,$(HANDOFF_LEVELS),check-handoff-lef-$(level))
handoff: THREADS = $(HANDOFF_THREADS)
handoff: handoff-inputs $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MADE_$(level)) $(CHECKS_DIR)/spares_$(level).csv) \
    $(TOP_VIEWS_DIR)/puppis_evb.lef
	@status=0; $(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) THREADS=$(HANDOFF_THREADS) $(HANDOFF_CHECKS) || status=1; \
	rm -rf $(HANDOFF_DIR); \
	$(MAKE) --no-print-directory $(foreach level,$(HANDOFF_LEVELS),handoff-folder-$(level)) || exit 1; \
	find $(HANDOFF_DIR) -type f | sort | xargs ls -l; \
	if [ $$status -ne 0 ]; then echo "FAIL: a check of the views failed, see checks/ in $(HANDOFF_DIR)/*"; exit 1; fi

# CASES
# The LEF check must fail on an abstract without TopMetal2 obstructions, without VSS and
# without a pin for b[1]. The view check's cases are in flow/views.mk.
HANDOFF_CASE_DIR := $(HANDOFF_WORK_evb_beam)/cases
.PHONY: check-handoff-lef-case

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
