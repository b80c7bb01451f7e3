# PROJECT CHECKS
# Cell power from testbench activity, flops behind clock gates and scan shift, on the
# netlists of one stage of both levels (make checks-final for the final netlists).
CHECK_STAGE ?= 3_place
CHECK_BEAM_STAGE ?= $(CHECK_STAGE)
CHECK_TOP_STAGE ?= $(CHECK_STAGE)
CHECK_THREADS := 3
CHECKS_DIR := $(BUILD)/checks
CHECK_BEAM := $(BUILD)/evb_beam/$(CHECK_BEAM_STAGE)
CHECK_TOP := $(BUILD)/puppis_evb/$(CHECK_TOP_STAGE)

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(SRAM_DIR)/verilog/$(SRAM_SP).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/$(SRAM_DP).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The simulator command comes from tools/tools.mk; without it every check here fails.
require_simulator = $(if $(NETLIST_SIM),,$(error NETLIST_SIM is not defined, see tools/tools.mk))

# SPEED GRADE OF A CHECK
# Benches that run at the core clock take the grade's clk period, axil_clk at twice it.
# Scan shift runs at 40 ns at both grades.
GRADE_PERIOD_115 := 8.70
GRADE_PERIOD_125 := 8.00
GRADE_PERIOD = $(GRADE_PERIOD_$(GRADE))
OTHER_GRADE = $(filter-out $(GRADE),$(GRADES))
require_grade = $(if $(GRADE_PERIOD),,$(error GRADE is '$(GRADE)', not one of $(GRADES)))

.PHONY: checks checks-final check-cases check-power check-power-final check-power-case check-clock-gating check-clock-gating-case \
  check-scan check-scan-case
checks: check-clock-gating check-scan check-power

# The same checks on the final netlists of both levels, under the stage name final.
FINAL_STAGES := CHECK_STAGE=final CHECK_BEAM_STAGE=6_final CHECK_TOP_STAGE=final POWER_NAME=final
checks-final:
	@$(MAKE) --no-print-directory checks $(FINAL_STAGES)
check-cases: check-clock-gating-case check-scan-case check-power-case check-xprop-case check-bench-cases

# POWER
# Each level's netlist comes from a stage of its own. Each run's window starts after the
# histogram clear pass (idle), once the records have filled the pipeline (one beam, full
# load) or early in the BIST run, while every controller tests its first SRAM, and stays
# inside the run. The wires serve both grades, and the benches and the power session run
# at the grade's clock.
POWER_NAME ?= $(if $(filter $(CHECK_BEAM_STAGE),$(CHECK_TOP_STAGE)),$(CHECK_TOP_STAGE),$(CHECK_BEAM_STAGE)_$(CHECK_TOP_STAGE))
POWER_DIR := $(CHECKS_DIR)/power/$(POWER_NAME)
POWER_RUN_DIR := $(POWER_DIR)/$(GRADE)
POWER_REPORT := $(CHECKS_DIR)/power_$(POWER_NAME)_$(GRADE).txt
POWER_BEAM := $(BUILD)/evb_beam/$(CHECK_BEAM_STAGE)
POWER_TOP := $(BUILD)/puppis_evb/$(CHECK_TOP_STAGE)
POWER_INSTANCES := u_beam0 u_beam1 u_beam2 u_beam3
POWER_RUNS := --window 3000 --run idle reset 1200 --run onebeam records 500 --run workload records 500 \
  --run bist bist 200 2000

# WIRES
# With both levels routed, each level's extracted wires are its own SPEF when that is newer
# than its netlist, else extracted here from its database, and the two are joined into one
# flat file under the four instances. The timer links the levels flat, so it cannot place
# the partition's file under an instance path itself. Routed layouts are read as they
# stand, as for flat timing. Otherwise the wires are estimated from the placement in the
# DEF files of both levels.
POWER_ROUTED := 5_route 6_final final
POWER_EXTRACTED := $(and $(filter $(POWER_ROUTED),$(CHECK_BEAM_STAGE)),$(filter $(POWER_ROUTED),$(CHECK_TOP_STAGE)))
# $(call power_spef,LAYOUT,NAME)
power_spef = $(if $(shell [ $(1).spef -nt $(1).v ] && echo newer),$(1).spef,$(POWER_DIR)/$(2).spef)
# $(call power_source,SPEF,LAYOUT)
power_source = $(1)$(if $(filter $(POWER_DIR)/%,$(1)), extracted here from $(2).odb)
ifneq ($(POWER_EXTRACTED),)
POWER_BEAM_SPEF := $(call power_spef,$(POWER_BEAM),evb_beam)
POWER_TOP_SPEF := $(call power_spef,$(POWER_TOP),puppis_evb)
POWER_WIRES := extracted, partition $(call power_source,$(POWER_BEAM_SPEF),$(POWER_BEAM)) under each instance, \
  top $(call power_source,$(POWER_TOP_SPEF),$(POWER_TOP))
POWER_LAYOUT := $(POWER_DIR)/flat.spef
else
POWER_WIRES := estimated from the placement in $(POWER_BEAM).def and $(POWER_TOP).def
POWER_LAYOUT := $(POWER_BEAM).v $(POWER_BEAM).def $(POWER_TOP).v $(POWER_TOP).def $(BUILD)/evb_beam/views/evb_beam.lef
endif

# $(call power_extract,NAME,LAYOUT)
define power_extract
$(POWER_DIR)/$(1).spef: THREADS = $(CHECK_THREADS)
$(POWER_DIR)/$(1).spef: scripts/flat_parasitics.tcl $(KIT_RC) FORCE
	$$(call require_files,$(2).odb)
	$$(call logged,$(POWER_DIR)/$(1)_wires.log,ODB_FILE=$(2).odb PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=extracted \
	  SPEF_FILE=$$@ $$(PNR_RUN) scripts/flat_parasitics.tcl)
endef
$(eval $(call power_extract,evb_beam,$(POWER_BEAM)))
$(eval $(call power_extract,puppis_evb,$(POWER_TOP)))

$(POWER_DIR)/flat.spef: $(filter $(POWER_DIR)/%,$(POWER_BEAM_SPEF) $(POWER_TOP_SPEF)) scripts/flat_spef.py FORCE
	$(call require_files,$(POWER_BEAM_SPEF) $(POWER_TOP_SPEF) $(POWER_BEAM).v $(POWER_TOP).v)
	$(call logged,$(POWER_DIR)/flat.log,$(PYTHON) scripts/flat_spef.py --top $(POWER_TOP_SPEF) --block $(POWER_BEAM_SPEF) \
	  $(foreach instance,$(POWER_INSTANCES),--instance $(instance)) --out $@)

POWER_ENV := PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  MACRO_LEFS="$(SRAM_DIR)/lef/$(SRAM_SP).lef $(SRAM_DIR)/lef/$(SRAM_DP).lef" \
  TYP_LIB_FILES="$(call corner_libs,typ_1p20V_25C,typ_1p20V_25C,$(SRAM_SP) $(SRAM_DP))" \
  BEAM_NETLIST=$(POWER_BEAM).v TOP_NETLIST=$(POWER_TOP).v \
  $(if $(POWER_EXTRACTED),WIRES_SPEF=$(POWER_DIR)/flat.spef,PARTITION_LEF=$(BUILD)/evb_beam/views/evb_beam.lef \
    BEAM_DEF=$(POWER_BEAM).def TOP_DEF=$(POWER_TOP).def) \
  SDC_FILE=constraints/puppis_evb_func.sdc SPEED_GRADE=$(GRADE)

# The testbench's file list; a change kept as a patch runs its patched testbench.
POWER_BENCH_LIST ?= tb/tb_puppis_evb.f
check-power: $(POWER_LAYOUT) scripts/power/run_power.py scripts/power/power.tcl scripts/power/activity_window.sv \
    $(POWER_BENCH_LIST)
	$(require_simulator)
	$(require_grade)
	$(POWER_ENV) $(PYTHON) scripts/power/run_power.py --stage $(POWER_NAME) --grade $(GRADE) --period-ns $(GRADE_PERIOD) \
	  --directory $(POWER_RUN_DIR) --bench-list $(POWER_BENCH_LIST) --netlist $(POWER_BEAM).v --netlist $(POWER_TOP).v \
	  --file-list $(POWER_RUN_DIR)/files.f \
	  --simulator '$(call NETLIST_SIM,$(POWER_RUN_DIR)/files.f,tb_puppis_evb,$(CHECK_THREADS))' \
	  --openroad '$(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit' $(POWER_RUNS) --wires '$(POWER_WIRES)' \
	  --results $(POWER_RUN_DIR)/results.txt --report $(POWER_REPORT)

# The final netlists of both levels, under the stage name final.
check-power-final:
	@$(MAKE) --no-print-directory check-power $(FINAL_STAGES)

# The report must fail on figures with an idle power over its limit, on a BIST window that
# opened after the BIST had ended, and on benches run at the 115 MHz clock when judged at
# 125 MHz. The windows of the cases are timed at 8.70 ns, so the cases are judged at
# 115 MHz whatever GRADE says.
# $(call power_case,RESULTS,REPORT,GRADE,PERIOD,EXPECTED_LINE)
define power_case
	@$(PYTHON) scripts/power/run_power.py --report-only --stage case --grade $(3) --period-ns $(4) --results $(1) \
	  --report $(2) > /dev/null; status=$$?; sed -n '/^FAIL: /,$$p' $(2); \
	if [ $$status -eq 1 ] && grep -q '$(5)' $(2); then \
	  echo "the power check failed on $(1) at $(3) MHz, as it must"; \
	else echo "the power check did not fail on $(1) at $(3) MHz"; exit 1; fi
endef

POWER_PERIOD_CASE := tests/cases/power_period_115.txt
POWER_IDLE_SAYS := ^FAIL idle / full load
POWER_BIST_SAYS := ^  bist: the window is not inside the BIST run
POWER_PERIOD_SAYS := ^  workload: the bench ran clk at 8.700 ns, the 125 MHz grade is 8.00 ns
check-power-case: scripts/power/run_power.py tests/cases/power_over_limit.txt tests/cases/power_bist_outside.txt \
    $(POWER_PERIOD_CASE)
	@mkdir -p $(CHECKS_DIR)
	$(call power_case,tests/cases/power_over_limit.txt,$(CHECKS_DIR)/power_case.txt,115,8.70,$(POWER_IDLE_SAYS))
	$(call power_case,tests/cases/power_bist_outside.txt,$(CHECKS_DIR)/power_bist_case.txt,115,8.70,$(POWER_BIST_SAYS))
	@$(PYTHON) scripts/power/run_power.py --report-only --stage case --grade 115 --period-ns 8.70 \
	  --results $(POWER_PERIOD_CASE) --report $(CHECKS_DIR)/power_period_115_case.txt > /dev/null || \
	  { tail -4 $(CHECKS_DIR)/power_period_115_case.txt; echo "$(POWER_PERIOD_CASE) must pass at 115 MHz"; exit 1; }
	$(call power_case,$(POWER_PERIOD_CASE),$(CHECKS_DIR)/power_period_125_case.txt,125,8.00,$(POWER_PERIOD_SAYS))

# CLOCK GATES
# This check and scan shift read the netlists as they stand and never rebuild a layout.
check-clock-gating: scripts/check_clock_gating.py
	$(call require_files,$(CHECK_BEAM).v $(CHECK_TOP).v)
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_clock_gating.py --level evb_beam $(CHECK_BEAM).v --level puppis_evb $(CHECK_TOP).v \
	  --report $(CHECKS_DIR)/clock_gating_$(CHECK_STAGE).txt

check-clock-gating-case: scripts/check_clock_gating.py tests/cases/clock_gating_low.v
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_clock_gating.py --level gating_case tests/cases/clock_gating_low.v \
	  --report $(CHECKS_DIR)/clock_gating_case.txt > /dev/null; status=$$?; cat $(CHECKS_DIR)/clock_gating_case.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL gating_case: 6 of 10 flops' $(CHECKS_DIR)/clock_gating_case.txt; then \
	  echo "the clock-gate check failed on tests/cases/clock_gating_low.v, as it must"; \
	else echo "the clock-gate check did not fail on tests/cases/clock_gating_low.v"; exit 1; fi

# SCAN SHIFT
# The chains and their lengths are read from the netlist, then the bench shifts a random
# pattern through all of them at once. The top's chains include the partitions'.
# $(call scan_shift,WORK_DIR,MODULE,NETLIST,LOWER_LEVELS,NETLISTS,DEFINES)
define scan_shift
	$(require_simulator)
	@mkdir -p $(1)
	@$(PYTHON) scripts/scan_shift/scan_chains.py $(2) $(3) $(4) --package $(1)/scan_chains_pkg.sv > $(1)/chains.txt; \
	  status=$$?; cat $(1)/chains.txt; [ $$status -eq 0 ]
	@printf '%s\n' $(6) +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(5) $(1)/scan_chains_pkg.sv \
	  scripts/scan_shift/scan_shift_tb.sv > $(1)/files.f
	@$(call NETLIST_SIM,$(1)/files.f,scan_shift_tb,$(CHECK_THREADS)) > $(1)/shift.log 2>&1; \
	  grep -E '^(chain [0-9]+: [0-9]+ flops|SCAN )' $(1)/shift.log > $(1)/result.txt; \
	  grep -v ' 0 wrong$$' $(1)/result.txt || true
endef

SCAN_DIR := $(CHECKS_DIR)/scan/$(CHECK_STAGE)
SCAN_LOWER := --block evb_beam $(CHECK_BEAM).v
check-scan: scripts/scan_shift/scan_chains.py scripts/scan_shift/scan_shift_tb.sv
	$(call require_files,$(CHECK_BEAM).v $(CHECK_TOP).v)
	$(call scan_shift,$(SCAN_DIR)/evb_beam,evb_beam,$(CHECK_BEAM).v,,$(CHECK_BEAM).v)
	$(call scan_shift,$(SCAN_DIR)/puppis_evb,puppis_evb,$(CHECK_TOP).v,$(SCAN_LOWER),$(CHECK_BEAM).v $(CHECK_TOP).v,+define+SCAN_TOP)
	@cat $(SCAN_DIR)/evb_beam/chains.txt $(SCAN_DIR)/evb_beam/result.txt \
	  $(SCAN_DIR)/puppis_evb/chains.txt $(SCAN_DIR)/puppis_evb/result.txt > $(CHECKS_DIR)/scan_$(CHECK_STAGE).txt
	@grep -q '^SCAN PASS' $(SCAN_DIR)/evb_beam/result.txt && grep -q '^SCAN PASS' $(SCAN_DIR)/puppis_evb/result.txt

# The bench must fail on a partition whose chain 1 holds a flop that never shifts.
check-scan-case: scripts/scan_shift/scan_chains.py scripts/scan_shift/scan_shift_tb.sv tests/cases/scan_chain_broken.v
	$(call scan_shift,$(CHECKS_DIR)/scan/case,evb_beam,tests/cases/scan_chain_broken.v,,tests/cases/scan_chain_broken.v)
	@if grep -q '^SCAN FAIL' $(CHECKS_DIR)/scan/case/result.txt && \
	  grep -q '^chain 1: 3 flops, [0-9]* bits compared, [1-9]' $(CHECKS_DIR)/scan/case/result.txt; then \
	  echo "the scan shift check failed on tests/cases/scan_chain_broken.v, as it must"; \
	else echo "the scan shift check did not fail on tests/cases/scan_chain_broken.v"; exit 1; fi

# FLAT TIMING
# The top's netlist with the partition's under its four instances, in one session for each
# mode and corner. A level's wires come from its latest sign-off extraction when the stage
# is its final one, else from its own layout here: extracted once routed, estimated from
# placement before that. Wires extracted here are nominal at both corners.

# $(call latest_stage,LEVEL,STAGES): the first of the stages whose netlist exists
latest_stage = $(firstword $(foreach stage,$(2),$(if $(wildcard $(BUILD)/$(1)/$(stage).v),$(stage))))
TOP_STAGES := final 5_route 4_cts 3_place
BEAM_STAGES := 6_final 5_route 4_cts 3_place
FLAT_STAGE ?= $(call latest_stage,puppis_evb,$(TOP_STAGES))
FLAT_BEAM_STAGE ?= $(call latest_stage,evb_beam,$(BEAM_STAGES))
CHECKS2_DIR := $(BUILD)/checks2
FLAT_DIR := $(CHECKS2_DIR)/flat/$(FLAT_STAGE)
FLAT_GRADE_DIR := $(FLAT_DIR)/$(GRADE)
FLAT_TOP := $(BUILD)/puppis_evb/$(FLAT_STAGE)
FLAT_BEAM := $(BUILD)/evb_beam/$(FLAT_BEAM_STAGE)
FLAT_ROUTED := 5_route 6_final final
FLAT_TREE := 4_cts $(FLAT_ROUTED)
FLAT_CORNERS := slow fast
FLAT_INSTANCES := u_beam0 u_beam1 u_beam2 u_beam3
STA ?= sta

SPEF_slow := slow_1p08V_125C.spef
SPEF_fast := fast_1p32V_m40C.spef
FLAT_LIBS_slow := $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C,$(SRAM_SP) $(SRAM_DP))
FLAT_LIBS_fast := $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C,$(SRAM_SP) $(SRAM_DP))

# $(call signoff_spef_dir,NAME,NETLIST): the newest sign-off run of a level with extracted
# wires, if it is newer than the netlist. Its wires are read with the netlist that it
# exported, because the layout can be rewritten while this check runs.
signoff_spef_dir = $(patsubst %/$(SPEF_slow),%,$(firstword $(shell for spef in $$(ls -t $(BUILD)/signoff/$(1)*/parasitics/$(SPEF_slow) \
  2>/dev/null); do [ $$spef -nt $(2) ] && echo $$spef; done)))
ifeq ($(origin FLAT_TOP_SPEF_DIR),undefined)
FLAT_TOP_SPEF_DIR := $(if $(filter final,$(FLAT_STAGE)),$(call signoff_spef_dir,puppis_evb,$(FLAT_TOP).v))
endif
ifeq ($(origin FLAT_BEAM_SPEF_DIR),undefined)
FLAT_BEAM_SPEF_DIR := $(if $(filter 6_final,$(FLAT_BEAM_STAGE)),$(call signoff_spef_dir,evb_beam,$(FLAT_BEAM).v))
endif
FLAT_TOP_NETLIST := $(if $(FLAT_TOP_SPEF_DIR),$(patsubst %/parasitics,%/layout,$(FLAT_TOP_SPEF_DIR))/final.v,$(FLAT_TOP).v)
FLAT_BEAM_NETLIST := $(if $(FLAT_BEAM_SPEF_DIR),$(patsubst %/parasitics,%/layout,$(FLAT_BEAM_SPEF_DIR))/final.v,$(FLAT_BEAM).v)

# $(call flat_source,STAGE,SIGNOFF_DIR,ODB): how a level's wires were found
flat_source = $(if $(2),sign-off extraction $(2)/<corner>.spef,$(if $(filter $(FLAT_ROUTED),$(1)),extracted here from $(3) with \
  the flow's rules$(comma) nominal at both corners,estimated from the placement in $(3)$(comma) not extracted))
# $(call flat_wires,LEVEL,CORNER): LEVEL is TOP or BEAM
flat_wires = $(if $(FLAT_$(1)_SPEF_DIR),$(FLAT_$(1)_SPEF_DIR)/$(SPEF_$(2)),$(FLAT_DIR)/$(FLAT_$(1)_NAME).spef)
FLAT_TOP_NAME := puppis_evb
FLAT_BEAM_NAME := evb_beam

# The layouts are read as they stand, and never rebuilt from here, because the later stages
# of both levels are run apart from these checks. Every file made from them is made afresh.
# $(call require_files,FILES)
require_files = @for file in $(1); do [ -s $$file ] || { echo "missing $$file"; exit 1; }; done

# A level's own wires, when sign-off has none.
# $(call flat_own_wires,NAME,STAGE,ODB,LIBERTY)
define flat_own_wires
$(FLAT_DIR)/$(1).spef: scripts/flat_parasitics.tcl FORCE
	$$(call require_files,$(3))
	$$(call logged,$(FLAT_DIR)/$(1)_wires.log,ODB_FILE=$(3) PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(4)" \
	  PARASITICS=$(if $(filter $(FLAT_ROUTED),$(2)),extracted,estimated) SPEF_FILE=$$@ $$(PNR_RUN) scripts/flat_parasitics.tcl)
endef
$(eval $(call flat_own_wires,puppis_evb,$(FLAT_STAGE),$(FLAT_TOP).odb,$(FLAT_LIBS_slow) $(BEAM_SLOW_LIB)))
$(eval $(call flat_own_wires,evb_beam,$(FLAT_BEAM_STAGE),$(FLAT_BEAM).odb,$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C,$(SRAM_SP))))

# One flat file of both levels per corner, and one session per mode at that corner.
FLAT_SESSION = MODE=$(1) CORNER=$(2) LIB_FILES="$(FLAT_LIBS_$(2))" BEAM_NETLIST=$(FLAT_BEAM_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  SPEF_FILE=$(FLAT_DIR)/flat_$(2).spef SPEED_GRADE=$(GRADE) WIRES_ESTIMATED=$(if $(filter $(FLAT_ROUTED),$(FLAT_STAGE)),0,1) \
  CLOCK_TREE_BUILT=$(if $(filter $(FLAT_TREE),$(FLAT_STAGE)),1,0) \
  $(STA) -no_splash -exit scripts/flat_timing.tcl
define flat_corner
$(FLAT_DIR)/flat_$(1).spef: $(filter $(FLAT_DIR)/%,$(call flat_wires,TOP,$(1)) $(call flat_wires,BEAM,$(1))) \
    scripts/flat_spef.py FORCE
	$$(call require_files,$(call flat_wires,TOP,$(1)) $(call flat_wires,BEAM,$(1)))
	$$(call logged,$(FLAT_DIR)/flat_$(1).log,$(PYTHON) scripts/flat_spef.py --top $(call flat_wires,TOP,$(1)) \
	  --block $(call flat_wires,BEAM,$(1)) $(foreach instance,$(FLAT_INSTANCES),--instance $(instance)) --out $$@)
$(FLAT_GRADE_DIR)/%_$(1).txt: $(FLAT_DIR)/flat_$(1).spef constraints/puppis_evb_%.sdc constraints/puppis_evb_io.sdc \
    constraints/speed_grade.sdc scripts/flat_timing.tcl
	$$(call require_files,$(FLAT_TOP_NETLIST) $(FLAT_BEAM_NETLIST))
	$$(call logged,$(FLAT_GRADE_DIR)/$$*_$(1).log,SDC_FILE=constraints/puppis_evb_$$*.sdc REPORT_FILE=$(FLAT_GRADE_DIR)/$$*_$(1).rpt \
	  SUMMARY_FILE=$$@ $$(call FLAT_SESSION,$$*,$(1)))
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_corner,$(corner))))

# $(call flat_judge,REPORT,SUMMARIES): slack rows, one per session, and the verdict
define flat_judge
	@for row in $(2); do if [ -s $$row ]; then cat $$row; else echo "$$(basename $$row .txt) not run, see $${row%.txt}.log"; fi; \
	  done >> $(1)
	@awk '/not run/ { faults[++count] = $$0 } \
	  / setup_wns_ns / { if ($$4 < 0) faults[++count] = $$1 " " $$2 ": setup WNS " $$4 " ns, TNS " $$6 " ns"; \
	    if ($$8 < 0) faults[++count] = $$1 " " $$2 ": hold WNS " $$8 " ns, TNS " $$10 " ns" } \
	  END { print ""; print count ? "FAIL: " count " faults" : "PASS"; for (i = 1; i <= count; i++) print "  " faults[i] }' $(1) > $(1).verdict
	@cat $(1).verdict >> $(1); rm $(1).verdict; cat $(1)
	@grep -q '^PASS$$' $(1)
endef

FLAT_REPORT := $(CHECKS2_DIR)/flat_timing_$(FLAT_STAGE)_$(GRADE).txt
# The inner make must take the same inputs, whatever appears meanwhile.
FLAT_PASS_DOWN := THREADS=$(CHECK_THREADS) GRADE=$(GRADE) FLAT_STAGE=$(FLAT_STAGE) FLAT_BEAM_STAGE=$(FLAT_BEAM_STAGE) \
  FLAT_TOP_SPEF_DIR=$(FLAT_TOP_SPEF_DIR) FLAT_BEAM_SPEF_DIR=$(FLAT_BEAM_SPEF_DIR)
FLAT_SESSIONS := $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_GRADE_DIR)/$(mode)_$(corner).txt))
.PHONY: check-flat-timing check-flat-timing-case check-flat-timing-sdc-case
check-flat-timing: scripts/flat_timing.tcl scripts/flat_spef.py scripts/flat_parasitics.tcl
	@mkdir -p $(FLAT_GRADE_DIR)
	@rm -f $(FLAT_REPORT) $(FLAT_SESSIONS)
	-@$(MAKE) --no-print-directory -k -j $(CHECK_THREADS) $(FLAT_PASS_DOWN) $(FLAT_SESSIONS)
	@{ echo "Flat timing of puppis_evb at stage $(FLAT_STAGE), partition at stage $(FLAT_BEAM_STAGE)"; \
	  echo "netlists: $(FLAT_TOP_NETLIST), with $(FLAT_BEAM_NETLIST) under $(FLAT_INSTANCES)"; \
	  echo "top wires: $(call flat_source,$(FLAT_STAGE),$(FLAT_TOP_SPEF_DIR),$(FLAT_TOP).odb)"; \
	  echo "partition wires: $(call flat_source,$(FLAT_BEAM_STAGE),$(FLAT_BEAM_SPEF_DIR),$(FLAT_BEAM).odb)"; \
	  echo "clocks: $(if $(filter $(FLAT_TREE),$(FLAT_STAGE)),propagated through both levels' trees,ideal$(comma) the top has no tree yet)"; \
	  echo "constraints: constraints/puppis_evb_<mode>.sdc at the $(GRADE) MHz grade"; echo ""; } > $(FLAT_REPORT)
	$(call flat_judge,$(FLAT_REPORT),$(FLAT_SESSIONS))

# The check must fail on the functional constraints with the core clock period cut.
FLAT_CASE_DIR := $(CHECKS2_DIR)/flat/case
check-flat-timing-case: tests/cases/flat_timing_short_period.sdc scripts/flat_timing.tcl scripts/flat_spef.py
	@mkdir -p $(FLAT_CASE_DIR)
	@rm -f $(FLAT_CASE_DIR)/func_slow.txt
	@$(MAKE) --no-print-directory $(FLAT_PASS_DOWN) $(FLAT_DIR)/flat_slow.spef
	$(call logged,$(FLAT_CASE_DIR)/func_slow.log,SDC_FILE=tests/cases/flat_timing_short_period.sdc \
	  REPORT_FILE=$(FLAT_CASE_DIR)/func_slow.rpt SUMMARY_FILE=$(FLAT_CASE_DIR)/func_slow.txt $(call FLAT_SESSION,func,slow))
	@echo "Flat timing of $(FLAT_TOP_NETLIST) on tests/cases/flat_timing_short_period.sdc" > $(CHECKS2_DIR)/flat_timing_case.txt
	@if $(MAKE) --no-print-directory flat-judge-case; then \
	  echo "the flat timing check passed tests/cases/flat_timing_short_period.sdc"; exit 1; \
	elif grep -q '^  func slow: setup WNS -' $(CHECKS2_DIR)/flat_timing_case.txt; then \
	  echo "the flat timing check failed on tests/cases/flat_timing_short_period.sdc, as it must"; \
	else echo "the flat timing check did not run on tests/cases/flat_timing_short_period.sdc"; exit 1; fi
# A session must stop on an SDC line that the timer cannot read.
check-flat-timing-sdc-case: tests/cases/flat_timing_bad_command.sdc scripts/flat_timing.tcl scripts/flat_spef.py
	@mkdir -p $(FLAT_CASE_DIR)
	@$(MAKE) --no-print-directory $(FLAT_PASS_DOWN) $(FLAT_DIR)/flat_slow.spef
	@if SDC_FILE=tests/cases/flat_timing_bad_command.sdc REPORT_FILE=$(FLAT_CASE_DIR)/bad_command.rpt \
	    SUMMARY_FILE=$(FLAT_CASE_DIR)/bad_command.txt $(call FLAT_SESSION,func,slow) > $(FLAT_CASE_DIR)/bad_command.log 2>&1; then \
	  echo "the flat timing session read tests/cases/flat_timing_bad_command.sdc without an error"; exit 1; \
	elif grep -q 'set_no_such_constraint' $(FLAT_CASE_DIR)/bad_command.log; then \
	  echo "the flat timing session stopped on tests/cases/flat_timing_bad_command.sdc, as it must"; \
	else tail -5 $(FLAT_CASE_DIR)/bad_command.log; echo "the flat timing session did not run"; exit 1; fi
.PHONY: flat-judge-case
flat-judge-case:
	$(call flat_judge,$(CHECKS2_DIR)/flat_timing_case.txt,$(FLAT_CASE_DIR)/func_slow.txt)

# FOUR-STATE CONTROL OUTPUTS
# The top's RTL from an unknown state, through both resets, traffic and each reset alone:
# no control output may be unknown once the reset has been low for its minimum length.
XCHECK_DIR := $(CHECKS2_DIR)/xcheck
XCHECK_RTL := $(BEAM_RTL) $(filter-out $(BEAM_RTL),$(TOP_RTL))
require_rtl_simulator = $(if $(RTL_SIM),,$(error RTL_SIM is not defined, see tools/tools.mk))

# $(call xcheck,WORK_DIR,SEQUENCE)
define xcheck
	$(require_rtl_simulator)
	@mkdir -p $(1)
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_RTL) scripts/xcheck/xcheck_tb.sv > $(1)/files.f
	@$(call RTL_SIM,$(1)/files.f,xcheck_tb,$(CHECK_THREADS)) +sequence=$(2) > $(1)/xcheck.log 2>&1; \
	  status=$$?; { echo "Four-state simulation of the puppis_evb RTL on $(2)"; \
	  grep -E '^(ERROR cycle|ERROR sequence|ERROR the|step |XCHECK )' $(1)/xcheck.log; \
	  echo "simulator exit status $$status, see $(1)/xcheck.log"; } > $(1)/result.txt
endef

.PHONY: check-xprop check-xprop-case
check-xprop: scripts/xcheck/xcheck_tb.sv scripts/xcheck/sequence.txt $(XCHECK_RTL)
	$(call xcheck,$(XCHECK_DIR)/rtl,scripts/xcheck/sequence.txt)
	@cp $(XCHECK_DIR)/rtl/result.txt $(CHECKS2_DIR)/xcheck.txt
	@cat $(CHECKS2_DIR)/xcheck.txt
	@grep -q '^XCHECK PASS' $(CHECKS2_DIR)/xcheck.txt && grep -q '^simulator exit status 0,' $(CHECKS2_DIR)/xcheck.txt

# The check must fail on a sequence without the opening reset.
check-xprop-case: scripts/xcheck/xcheck_tb.sv tests/cases/xcheck_no_reset.txt $(XCHECK_RTL)
	$(call xcheck,$(XCHECK_DIR)/case,tests/cases/xcheck_no_reset.txt)
	@cp $(XCHECK_DIR)/case/result.txt $(CHECKS2_DIR)/xcheck_case.txt
	@head -12 $(CHECKS2_DIR)/xcheck_case.txt; tail -3 $(CHECKS2_DIR)/xcheck_case.txt
	@if grep -q '^XCHECK FAIL: [1-9][0-9]* unknown' $(CHECKS2_DIR)/xcheck_case.txt && \
	  grep -q '^ERROR cycle 1, step traffic: det_ready' $(CHECKS2_DIR)/xcheck_case.txt && \
	  ! grep -q '^simulator exit status 0,' $(CHECKS2_DIR)/xcheck_case.txt; then \
	  echo "the four-state check failed on tests/cases/xcheck_no_reset.txt, as it must"; \
	else echo "the four-state check did not fail on tests/cases/xcheck_no_reset.txt"; exit 1; fi

# BIST ON THE NETLISTS
# Both levels' netlists of one stage run every BIST from reset at the grade's clock. Each
# SRAM macro's BIST pins are watched, so every word of every macro must be written and read.
BIST_STAGE ?= $(call latest_stage,puppis_evb,$(TOP_STAGES))
BIST_BEAM_STAGE ?= $(call latest_stage,evb_beam,$(BEAM_STAGES))
BIST_DIR := $(CHECKS2_DIR)/bist
BIST_NETLISTS := $(BUILD)/evb_beam/$(BIST_BEAM_STAGE).v $(BUILD)/puppis_evb/$(BIST_STAGE).v
BIST_BENCH := scripts/bist_netlist/sram_access.sv scripts/bist_netlist/bist_tb.sv
BIST_REPORT := $(CHECKS2_DIR)/bist_netlist_$(BIST_STAGE)_$(GRADE).txt
BIST_CASE_REPORT := $(CHECKS2_DIR)/bist_netlist_case_$(GRADE).txt

# $(call bist_netlist,WORK_DIR,EXTRA_FILES)
define bist_netlist
	$(require_simulator)
	$(require_grade)
	$(call require_files,$(BIST_NETLISTS))
	@mkdir -p $(1)
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(BIST_NETLISTS) $(BIST_BENCH) $(2) > $(1)/files.f
	@$(call NETLIST_SIM,$(1)/files.f,bist_tb,$(CHECK_THREADS)) +period_ns=$(GRADE_PERIOD) > $(1)/bist.log 2>&1; \
	  status=$$?; { echo "BIST of the netlists $(BIST_NETLISTS)$(if $(2), with $(2)), at the $(GRADE) MHz grade"; \
	  grep -E '^(ERROR|BIST |SRAM )' $(1)/bist.log; echo "simulator exit status $$status, see $(1)/bist.log"; } > $(1)/result.txt
endef

# The bench states the period it ran at, which must be the grade's.
BIST_PERIOD_SAYS = ^BIST clk period $(GRADE_PERIOD) ns,

.PHONY: check-bist-netlist check-bist-netlist-case
check-bist-netlist: $(BIST_BENCH)
	$(call bist_netlist,$(BIST_DIR)/$(BIST_STAGE)/$(GRADE))
	@cp $(BIST_DIR)/$(BIST_STAGE)/$(GRADE)/result.txt $(BIST_REPORT)
	@cat $(BIST_REPORT)
	@grep -q '$(BIST_PERIOD_SAYS)' $(BIST_REPORT) && grep -q '^BIST PASS' $(BIST_REPORT) && \
	  grep -q '^simulator exit status 0,' $(BIST_REPORT)

# The check must fail when one histogram SRAM is never selected.
check-bist-netlist-case: $(BIST_BENCH) tests/cases/bist_sram_disabled.sv
	$(call bist_netlist,$(BIST_DIR)/case/$(GRADE),tests/cases/bist_sram_disabled.sv)
	@cp $(BIST_DIR)/case/$(GRADE)/result.txt $(BIST_CASE_REPORT)
	@cat $(BIST_CASE_REPORT)
	@if grep -q '^BIST FAIL' $(BIST_CASE_REPORT) && grep -q '$(BIST_PERIOD_SAYS)' $(BIST_CASE_REPORT) && \
	  grep -q '^ERROR bist_tb.dut.gen_hist\[1\].u_hist.u_sram.u_macro: BIST wrote 0 and read 0' $(BIST_CASE_REPORT) && \
	  ! grep -q '^simulator exit status 0,' $(BIST_CASE_REPORT); then \
	  echo "the BIST check failed on tests/cases/bist_sram_disabled.sv at $(GRADE) MHz, as it must"; \
	else echo "the BIST check did not fail on tests/cases/bist_sram_disabled.sv at $(GRADE) MHz"; exit 1; fi

# BENCH CASES
# The top bench must fail on faults bound into it from tests/cases: a formatter that
# takes each closed event five cycles late, a timeout that closes windows early, and a
# list output whose ready drops around every header.
BENCH_CASE_DIR := $(CHECKS2_DIR)/bench_cases
.PHONY: check-bench-cases
check-bench-cases: check-bench-case-top_format_start_late check-bench-case-top_timeout_early \
  check-bench-case-top_ready_chopped
check-bench-case-top_format_start_late: BENCH_CASE = workload
check-bench-case-top_format_start_late: BENCH_CASE_SAYS = first event after reset: header 12 cycles after its close
check-bench-case-top_timeout_early: BENCH_CASE = workload
check-bench-case-top_timeout_early: BENCH_CASE_SAYS = not after its predicted close
check-bench-case-top_ready_chopped: BENCH_CASE = cases
check-bench-case-top_ready_chopped: BENCH_CASE_SAYS = events on the list, but no header latency measured
check-bench-case-%: tests/cases/%.sv tb/tb_puppis_evb.f tb/tb_puppis_evb.sv model/evb_model.sv
	$(require_rtl_simulator)
	@mkdir -p $(BENCH_CASE_DIR)
	@$(call RTL_SIM,tb/tb_puppis_evb.f $<,tb_puppis_evb,$(CHECK_THREADS)) +test=$(BENCH_CASE) \
	  > $(BENCH_CASE_DIR)/$*.log 2>&1; \
	if grep -q '^BENCH FAIL' $(BENCH_CASE_DIR)/$*.log && grep -q '$(BENCH_CASE_SAYS)' $(BENCH_CASE_DIR)/$*.log; then \
	  echo "the top bench failed on $<, as it must: $$(grep -m1 '$(BENCH_CASE_SAYS)' $(BENCH_CASE_DIR)/$*.log)"; \
	else echo "the top bench did not fail on $< (see $(BENCH_CASE_DIR)/$*.log)"; exit 1; fi

# BOTH SPEED GRADES
# One layout serves both grades, so the final checks that depend on the clock run once for
# each grade, and the others once. Each check is a make of its own, so one that fails
# leaves the rest to run, and the table at the end gives every verdict.
CHECKS_ONCE ?= check-floorplan-routed check-top-floorplan check-clock-gating check-scan check-xprop cell-count
CHECKS_EACH_GRADE ?= check-power check-bist-netlist check-ir-levels check-port-skew check-flat-timing
GRADES_DIR := $(CHECKS_DIR)/grades
GRADES_REPORT := $(CHECKS_DIR)/grades.txt

# $(call grade_verdict,NAME): after a make of the shell's $$check, logs it as NAME and adds its verdict
grade_verdict = > $(GRADES_DIR)/$${check}_$(1).log 2>&1; \
  if [ $$? -eq 0 ]; then verdict=PASS; else verdict=FAIL; tail -15 $(GRADES_DIR)/$${check}_$(1).log; fi; \
  printf '%-22s %-5s %-7s %s\n' $$check $(1) $$verdict $(GRADES_DIR)/$${check}_$(1).log | tee -a $(GRADES_REPORT)

.PHONY: checks-grades
checks-grades:
	@rm -rf $(GRADES_DIR) $(GRADES_REPORT)
	@mkdir -p $(GRADES_DIR)
	@printf '%-22s %-5s %-7s %s\n' check grade verdict log > $(GRADES_REPORT)
	@for check in $(CHECKS_ONCE); do $(MAKE) --no-print-directory $(FINAL_STAGES) $$check $(call grade_verdict,both); done
	@for grade in $(GRADES); do for check in $(CHECKS_EACH_GRADE); do \
	  $(MAKE) --no-print-directory $(FINAL_STAGES) GRADE=$$grade $$check $(call grade_verdict,$$grade); done; done
	@echo; cat $(GRADES_REPORT)
	@! grep -q ' FAIL ' $(GRADES_REPORT)

# UNKNOWN STROBE
# The top's testbench must stop on a strobe that is unknown at a write handshake, in the
# four-state simulator.
STROBE_CASE_DIR := $(CHECKS_DIR)/strobe_unknown
.PHONY: check-strobe-unknown-case
check-strobe-unknown-case: tests/cases/strobe_unknown.sed tb/tb_puppis_evb.sv tb/tb_puppis_evb.f
	$(require_rtl_simulator)
	@mkdir -p $(STROBE_CASE_DIR)
	@sed -f tests/cases/strobe_unknown.sed tb/tb_puppis_evb.sv > $(STROBE_CASE_DIR)/tb_puppis_evb.sv
	@cmp -s $(STROBE_CASE_DIR)/tb_puppis_evb.sv tb/tb_puppis_evb.sv && \
	  { echo "tests/cases/strobe_unknown.sed changed nothing in the testbench"; exit 1; } || true
	@sed 's|^tb/tb_puppis_evb.sv$$|$(STROBE_CASE_DIR)/tb_puppis_evb.sv|' tb/tb_puppis_evb.f > $(STROBE_CASE_DIR)/files.f
	@$(call RTL_SIM,$(STROBE_CASE_DIR)/files.f,tb_puppis_evb,$(CHECK_THREADS)) +test=registers \
	  > $(STROBE_CASE_DIR)/sim.log 2>&1; \
	if grep -q '^BENCH FAIL' $(STROBE_CASE_DIR)/sim.log && grep -q 'at a write handshake' $(STROBE_CASE_DIR)/sim.log; then \
	  echo "the testbench stopped on an unknown strobe, as it must: $$(grep -m1 'at a write handshake' $(STROBE_CASE_DIR)/sim.log)"; \
	else tail -5 $(STROBE_CASE_DIR)/sim.log; echo "the testbench did not stop on an unknown strobe"; exit 1; fi

# MACRO PINS
# Sign-off builds its benches without the bind files, so the checks at the SRAM macros'
# own pins and at the partitions' busy pins run here, on the RTL, in every run of both
# benches. A run passes with exit status 0, BENCH PASS on its last line, no BENCH FAIL,
# and the bench's line that counts the checkers bound.
MACRO_PINS_DIR := $(CHECKS_DIR)/macro_pins
MACRO_PINS_REPORT := $(CHECKS_DIR)/macro_pins.txt
MACRO_PINS_BEAM_RUNS := basic merge release transit alias fifo_full clock_stop registers bist reset workload random
MACRO_PINS_TOP_RUNS := workload idle onebeam stall cases timejump registers,strobes resets loop bist bist_done holdoff
MACRO_PINS_LIST_beam := tb/tb_evb_beam.f
MACRO_PINS_LIST_top := tb/tb_puppis_evb.f
MACRO_PINS_BENCH_beam := tb_evb_beam
MACRO_PINS_BENCH_top := tb_puppis_evb
MACRO_PINS_BOUND_beam := ] [1-9][0-9]* checkers bound to the SRAM macros$$
MACRO_PINS_BOUND_top := ^checkers bound: [1-9][0-9]* on single-port SRAMs, [1-9][0-9]* on two-port SRAMs, \
  [1-9][0-9]* on partition busy pins$$
MACRO_PINS_FILES := tb/sram_pins_pkg.sv tb/sram_pins.sv tb/top_pins.sv tb/tb_evb_beam.sv tb/tb_puppis_evb.sv \
  tb/tb_evb_beam.f tb/tb_puppis_evb.f

# $(call macro_pins_verdict,LOG,BENCH): sets the shell's verdict from the log and $$status
macro_pins_verdict = if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1))" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(1) && \
  grep -q '$(MACRO_PINS_BOUND_$(2))' $(1); then verdict=PASS; else verdict=FAIL; fi

# $(call macro_pins_runs,BENCH,RUNS)
define macro_pins_runs
	@mkdir -p $(MACRO_PINS_DIR)/$(1)
	@for run in $(2); do log=$(MACRO_PINS_DIR)/$(1)/$$run.log; \
	  $(call RTL_SIM,$(MACRO_PINS_LIST_$(1)),$(MACRO_PINS_BENCH_$(1)),$(CHECK_THREADS)) +test=$$run > $$log 2>&1; \
	  status=$$?; $(call macro_pins_verdict,$$log,$(1)); \
	  printf '%-14s %-18s %-5s exit %s, %s\n' $(MACRO_PINS_BENCH_$(1)) $$run $$verdict $$status $$log >> $(MACRO_PINS_REPORT); \
	done
endef

.PHONY: check-macro-pins check-macro-pins-cases
check-macro-pins: $(MACRO_PINS_FILES)
	$(require_rtl_simulator)
	@rm -rf $(MACRO_PINS_DIR)/beam $(MACRO_PINS_DIR)/top
	@mkdir -p $(MACRO_PINS_DIR)
	@echo "Benches on the RTL with the checkers bound to the SRAM macros and the partitions' busy pins" > $(MACRO_PINS_REPORT)
	$(call macro_pins_runs,beam,$(MACRO_PINS_BEAM_RUNS))
	$(call macro_pins_runs,top,$(MACRO_PINS_TOP_RUNS))
	@awk 'NR > 1 { runs++; if ($$3 != "PASS") faults++ } \
	  END { print ""; print (faults || runs != $(words $(MACRO_PINS_BEAM_RUNS) $(MACRO_PINS_TOP_RUNS))) ? \
	    "FAIL: " faults + 0 " of " runs + 0 " runs" : "PASS: " runs " runs" }' $(MACRO_PINS_REPORT) > $(MACRO_PINS_REPORT).verdict
	@cat $(MACRO_PINS_REPORT).verdict >> $(MACRO_PINS_REPORT); rm $(MACRO_PINS_REPORT).verdict; cat $(MACRO_PINS_REPORT)
	@grep -q '^PASS: ' $(MACRO_PINS_REPORT)

# Each of the four mutants that survive sign-off's bench, applied to a copy of the RTL,
# must fail a run here with the checker's own message. Mutant 18 changes only a
# partition's busy pin, so it is shown at the top's checker and at the partition bench's
# port check.
MACRO_CASE_DIR := $(MACRO_PINS_DIR)/cases
MACRO_CASES := mutant_91_read_enable mutant_6_write_valid_reset mutant_18_busy_reset mutant_18_busy_reset_partition \
  mutant_28_group_flag
check-macro-pins-cases: $(addprefix check-macro-pins-case-,$(MACRO_CASES))
check-cases: check-macro-pins-cases

check-macro-pins-case-mutant_91_read_enable: MACRO_CASE_PATCH = tests/cases/mutant_91_read_enable.patch
check-macro-pins-case-mutant_91_read_enable: MACRO_CASE_BENCH = beam
check-macro-pins-case-mutant_91_read_enable: MACRO_CASE_RUN = basic
check-macro-pins-case-mutant_91_read_enable: MACRO_CASE_SAYS = dut.u_fifo.g_bank\[0\].u_sram.u_macro.u_pins: \
  a write with REN high, which also reads
check-macro-pins-case-mutant_6_write_valid_reset: MACRO_CASE_PATCH = tests/cases/mutant_6_write_valid_reset.patch
check-macro-pins-case-mutant_6_write_valid_reset: MACRO_CASE_BENCH = top
check-macro-pins-case-mutant_6_write_valid_reset: MACRO_CASE_RUN = resets
check-macro-pins-case-mutant_6_write_valid_reset: MACRO_CASE_SAYS = dut.u_outfifo.g_bank\[[01]\].u_sram.u_macro.u_pins: \
  selected at a clock edge in reset
check-macro-pins-case-mutant_18_busy_reset: MACRO_CASE_PATCH = tests/cases/mutant_18_busy_reset.patch
check-macro-pins-case-mutant_18_busy_reset: MACRO_CASE_BENCH = top
check-macro-pins-case-mutant_18_busy_reset: MACRO_CASE_RUN = resets
check-macro-pins-case-mutant_18_busy_reset: MACRO_CASE_SAYS = dut.u_beam2.u_busy_pins: busy low at a clock edge in reset
check-macro-pins-case-mutant_18_busy_reset_partition: MACRO_CASE_PATCH = tests/cases/mutant_18_busy_reset.patch
check-macro-pins-case-mutant_18_busy_reset_partition: MACRO_CASE_BENCH = beam
check-macro-pins-case-mutant_18_busy_reset_partition: MACRO_CASE_RUN = reset
# The mutant's busy flop starts unknown in the four-state simulator, so the line looked
# for comes from a later reset, where busy is low.
check-macro-pins-case-mutant_18_busy_reset_partition: MACRO_CASE_SAYS = ^ERROR \[reset\] sample [1-9][0-9][0-9]* ts_now [0-9a-f]*: \
  busy low during reset
check-macro-pins-case-mutant_28_group_flag: MACRO_CASE_PATCH = tests/cases/mutant_28_group_flag.patch
check-macro-pins-case-mutant_28_group_flag: MACRO_CASE_BENCH = top
check-macro-pins-case-mutant_28_group_flag: MACRO_CASE_RUN = loop
check-macro-pins-case-mutant_28_group_flag: MACRO_CASE_SAYS = count range: histogram 1 bin [0-9]* written [0-9a-f]*, expected

# The patched RTL stands in the case's folder, and the bench lists point their rtl/ lines there.
check-macro-pins-case-%: $(MACRO_PINS_FILES) tests/cases/mutant_91_read_enable.patch tests/cases/mutant_6_write_valid_reset.patch \
    tests/cases/mutant_18_busy_reset.patch tests/cases/mutant_28_group_flag.patch
	$(require_rtl_simulator)
	@[ -n "$(MACRO_CASE_PATCH)" ] || { echo "no mutant case is named $*"; exit 1; }
	@rm -rf $(MACRO_CASE_DIR)/$*
	@mkdir -p $(MACRO_CASE_DIR)/$*
	@cp -r rtl $(MACRO_CASE_DIR)/$*/rtl
	@patch -p1 -s -d $(MACRO_CASE_DIR)/$* < $(MACRO_CASE_PATCH) || { echo "$(MACRO_CASE_PATCH) does not apply to rtl/"; exit 1; }
	@diff -rq rtl $(MACRO_CASE_DIR)/$*/rtl > /dev/null && { echo "$(MACRO_CASE_PATCH) changed nothing in rtl/"; exit 1; } || true
	@sed 's|^rtl/|$(MACRO_CASE_DIR)/$*/rtl/|' $(MACRO_PINS_LIST_$(MACRO_CASE_BENCH)) > $(MACRO_CASE_DIR)/$*/files.f
	@log=$(MACRO_CASE_DIR)/$*/$(MACRO_CASE_RUN).log; \
	$(call RTL_SIM,$(MACRO_CASE_DIR)/$*/files.f,$(MACRO_PINS_BENCH_$(MACRO_CASE_BENCH)),$(CHECK_THREADS)) \
	  +test=$(MACRO_CASE_RUN) > $$log 2>&1; status=$$?; $(call macro_pins_verdict,$$log,$(MACRO_CASE_BENCH)); \
	if [ $$verdict = FAIL ] && grep -q '$(MACRO_CASE_SAYS)' $$log; then \
	  echo "$(MACRO_PINS_BENCH_$(MACRO_CASE_BENCH)) +test=$(MACRO_CASE_RUN) failed on $(MACRO_CASE_PATCH), as it must: $$(grep -m1 '$(MACRO_CASE_SAYS)' $$log)"; \
	else tail -n 3 $$log; \
	  echo "$*: $(MACRO_PINS_BENCH_$(MACRO_CASE_BENCH)) +test=$(MACRO_CASE_RUN) did not fail on $(MACRO_CASE_PATCH) with the checker's message (see $$log)"; exit 1; fi
