# RESET CROSSINGS
# The top's RTL with its partitions, in functional mode. Each reset must assert only at
# its own clock's edges wherever it reaches a flop of the other clock. The check runs
# before synthesis and rebuilds nothing.
RESET_CROSSINGS_DIR := $(BUILD)/checks/reset_crossings
RESET_CROSSINGS_RTL := $(TOP_RTL) $(filter-out $(TOP_RTL),$(BEAM_RTL))
YOSYS ?= yosys
# $(call reset_crossings,WORK_DIR,RTL_FILES)
reset_crossings = $(PYTHON) scripts/check_reset_crossings.py --top puppis_evb --clock clk --clock axil_clk \
  --reset rst_n=clk --reset axil_rst_n=axil_clk --constant test_mode=0 \
  --stdcell-model $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  --sram-models $(SRAM_DIR)/verilog --yosys $(YOSYS) --work $(1) $(2)

.PHONY: check-reset-crossings check-reset-crossings-case
check-reset-crossings: scripts/check_reset_crossings.py $(RESET_CROSSINGS_RTL)
	@mkdir -p $(RESET_CROSSINGS_DIR)
	@$(call reset_crossings,$(RESET_CROSSINGS_DIR)/rtl,$(RESET_CROSSINGS_RTL)) > $(RESET_CROSSINGS_DIR)/rtl.txt 2>&1; \
	status=$$?; cat $(RESET_CROSSINGS_DIR)/rtl.txt; \
	[ $$status -eq 0 ] && grep -q '^PASS: ' $(RESET_CROSSINGS_DIR)/rtl.txt || \
	  { echo "the reset crossing check failed, see $(RESET_CROSSINGS_DIR)/rtl.txt"; exit 1; }

# The check must fail on a copy of the RTL whose reset synchronizer clears both stages
# from the reset pin.
RESET_CROSSINGS_CASE := tests/cases/reset_crossing_async_sync.patch
RESET_CROSSINGS_CASE_DIR := $(RESET_CROSSINGS_DIR)/case
RESET_CROSSINGS_SAYS := ^fault: rst_n through u_regs.ack_rdata reaches pin D of u_axil.s_axil_rdata on axil_clk, 32 bits$$
RESET_CROSSINGS_BACK_SAYS := ^fault: rst_n through u_core_reset_sync.stage2 reaches pin D of u_axil.req on axil_clk$$
check-reset-crossings-case: scripts/check_reset_crossings.py $(RESET_CROSSINGS_CASE) $(RESET_CROSSINGS_RTL)
	@rm -rf $(RESET_CROSSINGS_CASE_DIR)
	@mkdir -p $(RESET_CROSSINGS_CASE_DIR)
	@cp -r rtl $(RESET_CROSSINGS_CASE_DIR)/rtl
	@patch -s -f -p1 -d $(RESET_CROSSINGS_CASE_DIR) < $(RESET_CROSSINGS_CASE) || \
	  { echo "$(RESET_CROSSINGS_CASE) does not apply to the RTL"; exit 1; }
	@$(call reset_crossings,$(RESET_CROSSINGS_CASE_DIR)/work,$(patsubst rtl/%,$(RESET_CROSSINGS_CASE_DIR)/rtl/%,\
	  $(RESET_CROSSINGS_RTL))) > $(RESET_CROSSINGS_CASE_DIR)/case.txt 2>&1; \
	status=$$?; grep -v '^  path: ' $(RESET_CROSSINGS_CASE_DIR)/case.txt | tail -8; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: [0-9]* reset crossings$$' $(RESET_CROSSINGS_CASE_DIR)/case.txt && \
	  grep -q '$(RESET_CROSSINGS_SAYS)' $(RESET_CROSSINGS_CASE_DIR)/case.txt && \
	  grep -q '$(RESET_CROSSINGS_BACK_SAYS)' $(RESET_CROSSINGS_CASE_DIR)/case.txt; then \
	  echo "the reset crossing check failed on $(RESET_CROSSINGS_CASE), as it must"; \
	else echo "the reset crossing check did not fail on $(RESET_CROSSINGS_CASE) as it must"; exit 1; fi

check-cases: check-reset-crossings-case
