# CHECKS ACROSS THE LEVELS
# The static drop of both levels added, clock skew at the partitions' port registers in a
# flat session of both levels, and the top's floorplan. The first two read the sign-off
# runs named here for the grade in GRADE, which are the runs of that grade's configurations
# on the one layout, so they can be pointed at the runs of a new layout.
LEVELS_DIR := $(BUILD)/levels
LEVELS_THREADS := 3
LEVELS_BEAM_RUN_115 ?= $(BUILD)/signoff/evb_beam
LEVELS_TOP_RUN_115 ?= $(BUILD)/signoff/puppis_evb
LEVELS_BEAM_RUN_125 ?= $(BUILD)/signoff/evb_beam_125
LEVELS_TOP_RUN_125 ?= $(BUILD)/signoff/puppis_evb_125
LEVELS_BEAM_RUN ?= $(LEVELS_BEAM_RUN_$(GRADE))
LEVELS_TOP_RUN ?= $(LEVELS_TOP_RUN_$(GRADE))

.PHONY: check-levels check-levels-cases check-ir-levels check-ir-levels-case check-port-skew check-port-skew-case \
  check-top-floorplan check-top-floorplan-case
check-levels: check-ir-levels check-port-skew check-top-floorplan
check-levels-cases: check-ir-levels-case check-port-skew-case check-top-floorplan-case

# STATIC DROP OF BOTH LEVELS
# The worst node of each level's run, scaled to 1.25 times full-load power and added. Each
# run's workload must have run at the grade's clock.
# $(call ir_levels,BEAM_RUN,TOP_RUN,REPORT,GRADE)
ir_levels = $(PYTHON) scripts/levels/ir_levels.py --grade $(4) --period-ns $(GRADE_PERIOD_$(4)) \
  --level evb_beam $(1) --level puppis_evb $(2) --report $(3)

check-ir-levels: scripts/levels/ir_levels.py
	$(require_grade)
	@mkdir -p $(LEVELS_DIR)
	$(call ir_levels,$(LEVELS_BEAM_RUN),$(LEVELS_TOP_RUN),$(LEVELS_DIR)/ir_levels_$(GRADE).txt,$(GRADE))

# The check must fail on two runs of the grade that each meet their own share, where the
# top's run carries fewer records than full load, and on the runs of the other grade. It
# must also fail where the top's run counts the partitions at a power other than that of
# the partition's run, as it does when it finds the partition's run of the other grade.
IR_CASE_115 := tests/cases/ir_drop_over_limit
IR_CASE_125 := tests/cases/ir_drop_over_limit_125
IR_STALE_CASE := tests/cases/ir_partition_power_stale
IR_OVER_SAYS := ^FAIL: VDD over 2%
IR_PERIOD_SAYS = ^FAIL: $(IR_CASE_$(OTHER_GRADE))/evb_beam ran its workload with clk at .* the $(GRADE) MHz grade is $(GRADE_PERIOD) ns
IR_STALE_SAYS := ^FAIL: $(IR_STALE_CASE)/puppis_evb counts each evb_beam at 12.5 mW, but the partition's run

# $(call ir_case,CASE,REPORT,GRADE,EXPECTED_LINE)
define ir_case
	@$(call ir_levels,$(1)/evb_beam,$(1)/puppis_evb,$(2),$(3)) > /dev/null; status=$$?; cat $(2); \
	if [ $$status -eq 1 ] && grep -q "$(4)" $(2); then \
	  echo "the IR drop check failed on $(1) at $(3) MHz, as it must"; \
	else echo "the IR drop check did not fail on $(1) at $(3) MHz"; exit 1; fi
endef

check-ir-levels-case: scripts/levels/ir_levels.py $(shell find $(IR_CASE_115) $(IR_CASE_125) $(IR_STALE_CASE) -type f)
	$(require_grade)
	@mkdir -p $(LEVELS_DIR)
	$(call ir_case,$(IR_CASE_$(GRADE)),$(LEVELS_DIR)/ir_levels_case_$(GRADE).txt,$(GRADE),$(IR_OVER_SAYS))
	$(call ir_case,$(IR_CASE_$(OTHER_GRADE)),$(LEVELS_DIR)/ir_levels_other_grade_case_$(GRADE).txt,$(GRADE),$(IR_PERIOD_SAYS))
	$(call ir_case,$(IR_STALE_CASE),$(LEVELS_DIR)/ir_levels_stale_case.txt,125,$(IR_STALE_SAYS))

# SKEW AT THE PORT REGISTERS
# The netlists that each sign-off run exported and its extracted wires, joined into one
# flat file per corner, then one session per mode and corner through the flat timing
# check's own reading.
SKEW_DIR := $(LEVELS_DIR)/port_skew/$(GRADE)
SKEW_GROUPS := rec det cfg
SKEW_CORNERS := slow fast
SKEW_TOP_NETLIST = $(LEVELS_TOP_RUN)/layout/final.v
SKEW_BEAM_NETLIST = $(LEVELS_BEAM_RUN)/layout/final.v

# $(call skew_session,MODE,CORNER,SDC,OUTPUT_STEM)
skew_session = SPEED_GRADE=$(GRADE) MODE=$(1) CORNER=$(2) LIB_FILES="$(FLAT_LIBS_$(2))" BEAM_NETLIST=$(SKEW_BEAM_NETLIST) \
  TOP_NETLIST=$(SKEW_TOP_NETLIST) SPEF_FILE=$(SKEW_DIR)/flat_$(2).spef CLOCK_TREE_BUILT=1 SDC_FILE=$(3) \
  REPORT_FILE=$(4).rpt SUMMARY_FILE=$(4).slack REGISTERS_FILE=$(4).tsv PORT_GROUPS="$(addsuffix _*,$(SKEW_GROUPS))" \
  $(STA) -no_splash -exit scripts/levels/port_registers.tcl

define skew_corner
$(SKEW_DIR)/flat_$(1).sha: $(LEVELS_TOP_RUN)/parasitics/$(SPEF_$(1)) $(LEVELS_BEAM_RUN)/parasitics/$(SPEF_$(1)) \
    scripts/flat_spef.py FORCE
	$$(call stamp,$(FLAT_INSTANCES))
$(SKEW_DIR)/flat_$(1).spef: $(SKEW_DIR)/flat_$(1).sha
	$$(call logged,$(SKEW_DIR)/flat_$(1).log,$(PYTHON) scripts/flat_spef.py \
	  --top $(LEVELS_TOP_RUN)/parasitics/$(SPEF_$(1)) --block $(LEVELS_BEAM_RUN)/parasitics/$(SPEF_$(1)) \
	  $(foreach instance,$(FLAT_INSTANCES),--instance $(instance)) --out $$@)
$(SKEW_DIR)/%_$(1).tsv: $(SKEW_DIR)/flat_$(1).spef constraints/puppis_evb_%.sdc constraints/puppis_evb_io.sdc \
    constraints/speed_grade.sdc scripts/levels/port_registers.tcl scripts/flat_timing.tcl FORCE
	$$(call require_files,$(SKEW_TOP_NETLIST) $(SKEW_BEAM_NETLIST))
	$$(call logged,$(SKEW_DIR)/$$*_$(1).log,$$(call skew_session,$$*,$(1),constraints/puppis_evb_$$*.sdc,$(SKEW_DIR)/$$*_$(1)))
endef
$(foreach corner,$(SKEW_CORNERS),$(eval $(call skew_corner,$(corner))))

# $(call skew_judge,SESSIONS,SDC_FILES,REPORT,DETAIL[,GRADE]): SESSIONS as MODE:CORNER:FILE
skew_judge = $(PYTHON) scripts/levels/port_skew.py --grade $(or $(5),$(GRADE)) --period-ns $(GRADE_PERIOD_$(or $(5),$(GRADE))) \
  $(foreach session,$(1),--session $(subst :, ,$(session))) \
  --top-signoff $(LEVELS_TOP_RUN)/report.json --partition-signoff $(LEVELS_BEAM_RUN)/report.json \
  $(foreach instance,$(FLAT_INSTANCES),--instance $(instance)) $(foreach group,$(SKEW_GROUPS),--group $(group)) \
  $(foreach sdc,$(2),--sdc $(sdc)) --report $(3) --detail $(4) \
  --source "netlists $(SKEW_TOP_NETLIST) and $(SKEW_BEAM_NETLIST), wires from $(LEVELS_TOP_RUN)/parasitics and \
$(LEVELS_BEAM_RUN)/parasitics, clocks propagated through both levels' trees"

SKEW_SESSIONS := $(foreach mode,$(MODES),$(foreach corner,$(SKEW_CORNERS),$(mode):$(corner):$(SKEW_DIR)/$(mode)_$(corner).tsv))
SKEW_FILES := $(foreach session,$(SKEW_SESSIONS),$(lastword $(subst :, ,$(session))))
# The inner make must read the same runs at the same grade.
SKEW_PASS_DOWN := GRADE=$(GRADE) LEVELS_TOP_RUN=$(LEVELS_TOP_RUN) LEVELS_BEAM_RUN=$(LEVELS_BEAM_RUN)
check-port-skew: scripts/levels/port_skew.py
	$(require_grade)
	@mkdir -p $(SKEW_DIR)
	@rm -f $(SKEW_FILES)
	-@$(MAKE) --no-print-directory -k -j $(LEVELS_THREADS) $(SKEW_PASS_DOWN) $(SKEW_FILES)
	@$(call skew_judge,$(SKEW_SESSIONS),$(wildcard constraints/*.sdc),$(LEVELS_DIR)/port_skew_$(GRADE).txt,$(SKEW_DIR)/pairs.tsv)

# The check must fail on the functional constraints with the clock tree of u_beam1 slowed,
# and on their limit for the slew on clock paths. Judged at the other grade, the same
# session must fail on the periods of the sign-off runs.
SKEW_CASE := tests/cases/port_skew_late_partition.sdc
SKEW_CASE_DIR := $(SKEW_DIR)/case
SKEW_CASE_REPORT := $(LEVELS_DIR)/port_skew_case_$(GRADE).txt
SKEW_OTHER_GRADE_REPORT := $(LEVELS_DIR)/port_skew_case_$(GRADE)_as_$(OTHER_GRADE).txt
SKEW_PERIOD_SAYS = ^  the sign-off run .* has clk at .* the $(OTHER_GRADE) MHz grade is $(GRADE_PERIOD_$(OTHER_GRADE)) ns
check-port-skew-case: $(SKEW_CASE) scripts/levels/port_skew.py scripts/levels/port_registers.tcl scripts/flat_timing.tcl
	$(require_grade)
	@mkdir -p $(SKEW_CASE_DIR)
	@rm -f $(SKEW_CASE_DIR)/func_slow.tsv
	@$(MAKE) --no-print-directory $(SKEW_PASS_DOWN) $(SKEW_DIR)/flat_slow.spef
	$(call require_files,$(SKEW_TOP_NETLIST) $(SKEW_BEAM_NETLIST))
	$(call logged,$(SKEW_CASE_DIR)/func_slow.log,$(call skew_session,func,slow,$(SKEW_CASE),$(SKEW_CASE_DIR)/func_slow))
	@$(call skew_judge,func:slow:$(SKEW_CASE_DIR)/func_slow.tsv,$(SKEW_CASE),$(SKEW_CASE_REPORT),\
	  $(SKEW_CASE_DIR)/pairs.tsv) > /dev/null; status=$$?; cat $(SKEW_CASE_REPORT); \
	if [ $$status -eq 1 ] && grep -q '^FAIL: 4 faults' $(SKEW_CASE_REPORT) && \
	  grep -q '^  func slow u_beam1 rec_: [0-9]* of [0-9]* over the bar' $(SKEW_CASE_REPORT) && \
	  grep -q '^  $(SKEW_CASE):[0-9]* limits the slew on clock paths' $(SKEW_CASE_REPORT); then \
	  echo "the port skew check failed on $(SKEW_CASE) at $(GRADE) MHz, as it must"; \
	else echo "the port skew check did not fail on $(SKEW_CASE) at $(GRADE) MHz as it must"; exit 1; fi
	@$(call skew_judge,func:slow:$(SKEW_CASE_DIR)/func_slow.tsv,$(SKEW_CASE),$(SKEW_OTHER_GRADE_REPORT),\
	  $(SKEW_CASE_DIR)/pairs_other_grade.tsv,$(OTHER_GRADE)) > /dev/null; status=$$?; sed -n '/^FAIL: /,$$p' $(SKEW_OTHER_GRADE_REPORT); \
	if [ $$status -eq 1 ] && grep -q '$(SKEW_PERIOD_SAYS)' $(SKEW_OTHER_GRADE_REPORT); then \
	  echo "the port skew check failed on the runs of $(GRADE) MHz judged at $(OTHER_GRADE) MHz, as it must"; \
	else echo "the port skew check did not fail on the runs of $(GRADE) MHz judged at $(OTHER_GRADE) MHz"; exit 1; fi

# TOP FLOORPLAN
# The placed top for a quick run and the routed one, each with the flow's settings. The
# routed run also reads the partition's routed DEF for the layers it uses.
TOP_FLOORPLAN_STAGES ?= 3_place final
TOP_FLOORPLAN_SRAM_LEFS := $(SRAM_DIR)/lef/$(SRAM_SP).lef $(SRAM_DIR)/lef/$(SRAM_DP).lef
# $(call check_top_floorplan,PARTITION_LEF)
check_top_floorplan = $(TOP_ENV) $(PYTHON) scripts/check_top_floorplan.py \
  $(foreach lef,$(TOP_TECH_LEF) $(1) $(TOP_FLOORPLAN_SRAM_LEFS),--lef $(lef)) \
  --partition-setting $(filter MAX_ROUTING_LAYER=%,$(BEAM_PLACE))

check-top-floorplan: scripts/check_top_floorplan.py
	$(call require_files,$(foreach stage,$(TOP_FLOORPLAN_STAGES),$(TOP_DIR)/$(stage).def) $(BEAM_LEF) \
	  $(if $(filter final,$(TOP_FLOORPLAN_STAGES)),$(BEAM_DIR)/6_final.def))
	@mkdir -p $(LEVELS_DIR)
	@status=0; for stage in $(TOP_FLOORPLAN_STAGES); do \
	  partition=; [ $$stage = final ] && partition="--partition-def $(BEAM_DIR)/6_final.def"; \
	  $(call check_top_floorplan,$(BEAM_LEF)) $(TOP_DIR)/$$stage.def $$partition \
	    > $(LEVELS_DIR)/top_floorplan_$$stage.txt 2>&1 || status=1; \
	  cat $(LEVELS_DIR)/top_floorplan_$$stage.txt; done; exit $$status

# The check must fail on a floorplan with a 60 um channel in the north row and u_beam3
# unrotated. The case brings its own small partition abstract.
TOP_FLOORPLAN_CASE := tests/cases/top_floorplan_bad.def
TOP_FLOORPLAN_CASE_LEF := tests/cases/top_floorplan_partition.lef
check-top-floorplan-case: scripts/check_top_floorplan.py $(TOP_FLOORPLAN_CASE) $(TOP_FLOORPLAN_CASE_LEF)
	@mkdir -p $(LEVELS_DIR)
	@$(call check_top_floorplan,$(TOP_FLOORPLAN_CASE_LEF)) $(TOP_FLOORPLAN_CASE) > $(LEVELS_DIR)/top_floorplan_case.txt 2>&1; \
	status=$$?; cat $(LEVELS_DIR)/top_floorplan_case.txt; \
	if [ $$status -eq 1 ] && grep -q '^fault: north row channel is 60.00 um' $(LEVELS_DIR)/top_floorplan_case.txt && \
	  grep -q '^fault: u_beam3 is placed R0, the plan wants R180' $(LEVELS_DIR)/top_floorplan_case.txt; then \
	  echo "the top floorplan check failed on $(TOP_FLOORPLAN_CASE), as it must"; \
	else echo "the top floorplan check did not fail on $(TOP_FLOORPLAN_CASE) as it must"; exit 1; fi
