# PIN LOADS AND ANTENNA ALLOWANCES
# Every signal pin of the top from its hand-off LEF and typical Liberty view, with the chip
# metal that the technology LEF's rule and the kit's DRC deck allow on it. Each input pin
# that reaches a gate must allow PIN_MIN_METAL by the LEF's rule, which is 10 mm of Metal2
# at its minimum width of 0.2 um. PIN_RUN names the run of the views in the table's text.
PIN_DOCS_DIR := $(BUILD)/docs
PIN_LEF ?= $(HANDOFF_DIR)/puppis_evb/puppis_evb.lef
PIN_LIB ?= $(HANDOFF_DIR)/puppis_evb/timing/115/puppis_evb_typ.lib
PIN_RUN ?=
PIN_MIN_METAL := 2000
KIT_DRC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
PIN_ANTENNA = $(PYTHON) scripts/handoff/pin_antenna.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  --deck-rules $(KIT_DRC_RULES) --min-metal $(PIN_MIN_METAL)

.PHONY: pin-antenna pin-antenna-case pin-nets pin-nets-case pin-diode-class-case readme-image
pin-antenna: scripts/handoff/pin_antenna.py
	$(call require_files,$(PIN_LEF) $(PIN_LIB) $(KIT_DRC_RULES))
	@mkdir -p $(PIN_DOCS_DIR)
	@$(PIN_ANTENNA) --lef $(PIN_LEF) --lib $(PIN_LIB) $(if $(PIN_RUN),--run $(PIN_RUN)) \
	  --csv $(PIN_DOCS_DIR)/pin_antenna.csv --rst $(PIN_DOCS_DIR)/pin_antenna.rst

# PIN NETS
# In the final layout, every input pin's net holds the pin, its own diode and one cell
# input at most, its port buffer. A clock pin's net may reach several cells of the clock.
pin-nets: scripts/check_pin_nets.py
	$(call require_files,$(TOP_DIR)/final.def)
	@$(PYTHON) scripts/check_pin_nets.py $(TOP_DIR)/final.def --report $(TOP_DIR)/reports/pin_nets.rpt

# BAD CASES
# The final layout with the diode of one pin moved behind its port buffer. The net check
# must fail on it, and so must the pin check on its LEF, written as the hand-off's is, each
# naming that pin alone.
PIN_CASE_DIR := $(PIN_DOCS_DIR)/pin_diode_case
PIN_CASE_DEF = $(PYTHON) tests/cases/pin_diode_behind_buffer.py $(TOP_DIR)/final.def --pin 's_axil_wstrb[2]' \
  --out $(PIN_CASE_DIR)/final.def
pin-nets-case: scripts/check_pin_nets.py tests/cases/pin_diode_behind_buffer.py
	$(call require_files,$(TOP_DIR)/final.def)
	@mkdir -p $(PIN_CASE_DIR)
	@$(PIN_CASE_DEF)
	@$(PYTHON) scripts/check_pin_nets.py $(PIN_CASE_DIR)/final.def > $(PIN_CASE_DIR)/pin_nets.txt 2>&1; \
	status=$$?; tail -3 $(PIN_CASE_DIR)/pin_nets.txt; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL: ' $(PIN_CASE_DIR)/pin_nets.txt)" = 1 ] && \
	  grep -q '^FAIL: s_axil_wstrb\[2\]: pin_diode_s_axil_wstrb_2_ is on net .*, not on the pin.s net$$' \
	  $(PIN_CASE_DIR)/pin_nets.txt; then \
	  echo "the net check failed on s_axil_wstrb[2] with its diode behind the buffer, as it must"; \
	else echo "the net check did not fail on s_axil_wstrb[2] alone with its diode behind the buffer"; exit 1; fi

pin-antenna-case: THREADS = $(HANDOFF_THREADS)
pin-antenna-case: scripts/handoff/pin_antenna.py scripts/handoff/def_lef.tcl tests/cases/pin_diode_behind_buffer.py
	$(call require_files,$(TOP_DIR)/final.def $(PIN_LIB) $(KIT_DRC_RULES))
	@mkdir -p $(PIN_CASE_DIR)
	@$(PIN_CASE_DEF)
	$(call logged,$(PIN_CASE_DIR)/lef.log,DEF_FILE=$(PIN_CASE_DIR)/final.def LEF_FILES="$(TOP_LEFS)" \
	  LEF_OUT=$(PIN_CASE_DIR)/puppis_evb.lef $(PNR_RUN) scripts/handoff/def_lef.tcl)
	@$(PIN_ANTENNA) --lef $(PIN_CASE_DIR)/puppis_evb.lef --lib $(PIN_LIB) \
	  --csv $(PIN_CASE_DIR)/pin_antenna.csv --rst $(PIN_CASE_DIR)/pin_antenna.rst > $(PIN_CASE_DIR)/pin_antenna.txt 2>&1; \
	status=$$?; cat $(PIN_CASE_DIR)/pin_antenna.txt; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL: ' $(PIN_CASE_DIR)/pin_antenna.txt)" = 1 ] && \
	  grep -q '^FAIL: s_axil_wstrb\[2\] allows [0-9.]* um2 of chip metal, less than [0-9,]*$$' \
	  $(PIN_CASE_DIR)/pin_antenna.txt; then \
	  echo "the pin check failed on s_axil_wstrb[2] with its diode behind the buffer, as it must"; \
	else echo "the pin check did not fail on s_axil_wstrb[2] alone with its diode behind the buffer"; exit 1; fi

# The cell count must stop on a pin diode whose master is no diode.
pin-diode-class-case: scripts/cell_classes.py tests/cases/pin_diode_classes.def
	@mkdir -p $(PIN_CASE_DIR)
	@$(PYTHON) scripts/cell_classes.py tests/cases/pin_diode_classes.def > $(PIN_CASE_DIR)/cell_classes.txt 2>&1; \
	status=$$?; cat $(PIN_CASE_DIR)/cell_classes.txt; \
	if [ $$status -eq 1 ] && grep -q '^  pin_diode_go: pin diode of master sg13g2_buf_1, class gate$$' \
	  $(PIN_CASE_DIR)/cell_classes.txt; then \
	  echo "the count failed on tests/cases/pin_diode_classes.def, as it must"; \
	else echo "the count did not fail on tests/cases/pin_diode_classes.def"; exit 1; fi

# README PICTURE
# The routed top of the README from the GDS of the release it shows.
README_GDS ?= $(TOP_DIR)/final.gds
README_IMAGE ?= doc/images/puppis_evb_routed.png
readme-image: scripts/layout_image.py
	$(call require_files,$(README_GDS))
	@mkdir -p $(PIN_DOCS_DIR) $(dir $(README_IMAGE))
	$(call logged,$(PIN_DOCS_DIR)/readme_image.log,$(LAYOUT_IMAGE) --outline evb_beam --out $(README_IMAGE) $(README_GDS))
	@cat $(PIN_DOCS_DIR)/readme_image.log
