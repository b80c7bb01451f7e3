# PARTITION BOUNDARY BUDGETS
# The top's share of each partition boundary group, measured in flat timing at the slow
# corner in func mode, on the stages that flat timing reads. At 125 MHz the partition's
# boundary budgets in constraints/evb_beam_io.sdc and signoff/evb_beam_125.toml are set
# from this report.
BUDGETS_REPORT ?= $(CHECKS2_DIR)/boundary_budgets_$(FLAT_STAGE)_$(GRADE).txt
BUDGETS_SDC ?= constraints/evb_beam_io.sdc
.PHONY: boundary-budgets
boundary-budgets: $(BUDGETS_SDC) scripts/boundary_budgets.tcl scripts/flat_timing.tcl scripts/flat_spef.py
	$(if $(filter 125,$(GRADE)),,$(error the boundary budgets are set at the 125 MHz grade only))
	@mkdir -p $(FLAT_GRADE_DIR)
	@$(MAKE) --no-print-directory $(FLAT_PASS_DOWN) $(FLAT_DIR)/flat_slow.spef
	$(call logged,$(FLAT_GRADE_DIR)/budgets.log,SDC_FILE=constraints/puppis_evb_func.sdc \
	  REPORT_FILE=$(FLAT_GRADE_DIR)/budgets.rpt SUMMARY_FILE=$(FLAT_GRADE_DIR)/budgets.txt BUDGETS_FILE=$(BUDGETS_REPORT) BUDGETS_SDC=$(BUDGETS_SDC) \
	  $(call FLAT_SESSION,func,slow))
	@{ echo "Partition boundary budgets from flat timing of puppis_evb at stage $(FLAT_STAGE), partition at stage $(FLAT_BEAM_STAGE), $(GRADE) MHz"; \
	  echo "netlists: $(FLAT_TOP_NETLIST), with $(FLAT_BEAM_NETLIST)"; cat $(BUDGETS_REPORT); } > $(BUDGETS_REPORT).new
	@mv $(BUDGETS_REPORT).new $(BUDGETS_REPORT)
	@cat $(BUDGETS_REPORT)

# The comparison must fail on budgets that the top's shares exceed.
.PHONY: boundary-budgets-case
boundary-budgets-case: tests/cases/boundary_budgets_tight.sdc
	@if $(MAKE) --no-print-directory boundary-budgets BUDGETS_SDC=$< \
	    BUDGETS_REPORT=$(CHECKS2_DIR)/boundary_budgets_case.txt > $(CHECKS2_DIR)/boundary_budgets_case.log 2>&1; then \
	  echo "the budget comparison passed $<"; exit 1; \
	elif grep -q 'boundary groups take more than their budget' $(CHECKS2_DIR)/boundary_budgets_case.log; then \
	  echo "the budget comparison failed on $<, as it must"; \
	else tail -5 $(CHECKS2_DIR)/boundary_budgets_case.log; echo "the budget comparison did not run on $<"; exit 1; fi
