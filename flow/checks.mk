# PROJECT CHECKS
# Cell power from testbench activity, flops behind clock gates and scan shift, on the
# netlists of one stage of both levels (CHECK_STAGE=5_route for the routed ones).
CHECK_STAGE ?= 3_place
CHECK_THREADS := 3
CHECKS_DIR := $(BUILD)/checks
CHECK_BEAM := $(BUILD)/evb_beam/$(CHECK_STAGE)
CHECK_TOP := $(BUILD)/puppis_evb/$(CHECK_STAGE)

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(SRAM_DIR)/verilog/$(SRAM_SP).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/$(SRAM_DP).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The simulator command comes from tools/tools.mk; without it every check here fails.
require_simulator = $(if $(NETLIST_SIM),,$(error NETLIST_SIM is not defined, see tools/tools.mk))

.PHONY: checks check-cases check-power check-power-case check-clock-gating check-clock-gating-case \
  check-scan check-scan-case
checks: check-clock-gating check-scan check-power
check-cases: check-clock-gating-case check-scan-case check-power-case

# POWER
# Each run's window starts after the histogram clear pass (idle) or once the records
# have filled the pipeline (one beam, full load), and stays inside the run.
POWER_DIR := $(CHECKS_DIR)/power/$(CHECK_STAGE)
POWER_RUNS := --window 3000 --run idle reset 1200 --run onebeam records 500 --run workload records 500
POWER_ENV := PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  MACRO_LEFS="$(SRAM_DIR)/lef/$(SRAM_SP).lef $(SRAM_DIR)/lef/$(SRAM_DP).lef" \
  PARTITION_LEF=$(BUILD)/evb_beam/views/evb_beam.lef \
  TYP_LIB_FILES="$(call corner_libs,typ_1p20V_25C,typ_1p20V_25C,$(SRAM_SP) $(SRAM_DP))" \
  BEAM_NETLIST=$(CHECK_BEAM).v BEAM_DEF=$(CHECK_BEAM).def \
  TOP_NETLIST=$(CHECK_TOP).v TOP_DEF=$(CHECK_TOP).def \
  SDC_FILE=constraints/puppis_evb_func.sdc

check-power: $(CHECK_BEAM).v $(CHECK_BEAM).def $(CHECK_TOP).v $(CHECK_TOP).def $(BUILD)/evb_beam/views/evb_beam.lef \
    scripts/power/run_power.py scripts/power/power.tcl scripts/power/activity_window.sv tb/tb_puppis_evb.f
	$(require_simulator)
	$(POWER_ENV) $(PYTHON) scripts/power/run_power.py --stage $(CHECK_STAGE) --directory $(POWER_DIR) \
	  --bench-list tb/tb_puppis_evb.f --netlist $(CHECK_BEAM).v --netlist $(CHECK_TOP).v \
	  --file-list $(POWER_DIR)/files.f \
	  --simulator '$(call NETLIST_SIM,$(POWER_DIR)/files.f,tb_puppis_evb,$(CHECK_THREADS))' \
	  --openroad '$(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit' $(POWER_RUNS) \
	  --results $(POWER_DIR)/results.txt --report $(CHECKS_DIR)/power_$(CHECK_STAGE).txt

# The report must fail on figures with an idle power over its limit.
check-power-case: scripts/power/run_power.py tests/cases/power_over_limit.txt
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/power/run_power.py --report-only --stage case --results tests/cases/power_over_limit.txt \
	  --report $(CHECKS_DIR)/power_case.txt > /dev/null; status=$$?; cat $(CHECKS_DIR)/power_case.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL idle / full load' $(CHECKS_DIR)/power_case.txt; then \
	  echo "the power check failed on tests/cases/power_over_limit.txt, as it must"; \
	else echo "the power check did not fail on tests/cases/power_over_limit.txt"; exit 1; fi

# CLOCK GATES
check-clock-gating: $(CHECK_BEAM).v $(CHECK_TOP).v scripts/check_clock_gating.py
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
check-scan: $(CHECK_BEAM).v $(CHECK_TOP).v scripts/scan_shift/scan_chains.py scripts/scan_shift/scan_shift_tb.sv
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
