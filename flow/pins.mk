# PIN LOADS AND ANTENNA ALLOWANCES
# Every signal pin of the top from a hand-off LEF and its typical Liberty view, by default
# those of release 1.3.1 at 115 MHz. With PIN_REQUIRE_STROBES=1 each strobe pin must allow the chip as
# much metal as the least of the other AXI4-Lite inputs, which release 1.3.1's diodes give
# them. PIN_RUN names the run of the views in the table's text.
PIN_DOCS_DIR := $(BUILD)/docs
PIN_LEF ?= $(RELEASE131_HANDOFF)/puppis_evb.lef
PIN_LIB ?= $(RELEASE131_HANDOFF)/timing/115/puppis_evb_typ.lib
PIN_RUN ?=
PIN_REQUIRE_STROBES ?=
PIN_ANTENNA = $(PYTHON) scripts/handoff/pin_antenna.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: pin-antenna pin-antenna-case eco-image readme-image
pin-antenna: scripts/handoff/pin_antenna.py
	$(call require_files,$(PIN_LEF) $(PIN_LIB))
	@mkdir -p $(PIN_DOCS_DIR)
	@$(PIN_ANTENNA) --lef $(PIN_LEF) --lib $(PIN_LIB) $(if $(PIN_RUN),--run $(PIN_RUN)) \
	  $(if $(filter 1,$(PIN_REQUIRE_STROBES)),--require-strobes) \
	  --csv $(PIN_DOCS_DIR)/pin_antenna.csv --rst $(PIN_DOCS_DIR)/pin_antenna.rst

# The release's LEF with the diode's diffusion dropped from one strobe pin, as in release
# 1.3, must fail the strobe check, which names that pin.
PIN_CASE_DIR := $(PIN_DOCS_DIR)/pin_antenna_case
pin-antenna-case: scripts/handoff/pin_antenna.py tests/cases/strobe_diode_dropped.sed
	$(call require_files,$(PIN_LEF) $(PIN_LIB))
	@mkdir -p $(PIN_CASE_DIR)
	@sed -f tests/cases/strobe_diode_dropped.sed $(PIN_LEF) > $(PIN_CASE_DIR)/puppis_evb.lef
	@! cmp -s $(PIN_LEF) $(PIN_CASE_DIR)/puppis_evb.lef || \
	  { echo "tests/cases/strobe_diode_dropped.sed changed nothing in $(PIN_LEF)"; exit 1; }
	@$(PIN_ANTENNA) --lef $(PIN_CASE_DIR)/puppis_evb.lef --lib $(PIN_LIB) --require-strobes \
	  --csv $(PIN_CASE_DIR)/pin_antenna.csv --rst $(PIN_CASE_DIR)/pin_antenna.rst > $(PIN_CASE_DIR)/report.txt 2>&1; \
	status=$$?; cat $(PIN_CASE_DIR)/report.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: s_axil_wstrb\[2\] allows [0-9.]* um2 of chip metal, less than' \
	  $(PIN_CASE_DIR)/report.txt; then \
	  echo "the pin check failed on the LEF without the diode of s_axil_wstrb[2], as it must"; \
	else echo "the pin check did not fail on s_axil_wstrb[2] without its diode"; exit 1; fi

# ECO REGION
# The east end of the top's middle strip, where release 1.3 took its spares: the changed
# top faint, and the nets that each release rerouted over it, one colour a release. The
# lists are in the ECO stage's 2_route_nets.txt format, and the wires come from ECO_DEF.
ECO_NETS_13 ?= $(BUILD)/eco/partial_writes/2_route_nets.txt
ECO_NETS_131 ?=
ECO_DEF ?= $(BUILD)/eco/partial_writes/puppis_evb/final.def
ECO_GDS ?= $(ECO_DEF:.def=.gds)
ECO_IMAGE ?= doc/images/eco_region.png
eco-image: scripts/eco_image.py scripts/layout_image.py
	$(if $(ECO_NETS_131),,$(error eco-image needs ECO_NETS_131, the nets that release 1.3.1 rerouted))
	$(call require_files,$(ECO_NETS_13) $(ECO_NETS_131) $(ECO_DEF) $(ECO_GDS))
	@mkdir -p $(PIN_DOCS_DIR) $(dir $(ECO_IMAGE))
	$(call logged,$(PIN_DOCS_DIR)/eco_region.log,$(PYTHON) scripts/eco_image.py --def $(ECO_DEF) --gds $(ECO_GDS) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lyp $(KIT_LAYERS) --width 800 --threads $(DOCS_THREADS) \
	  --nets 'release 1.3=$(ECO_NETS_13)' --nets 'release 1.3.1=$(ECO_NETS_131)' --out $(ECO_IMAGE))
	@cat $(PIN_DOCS_DIR)/eco_region.log

# README PICTURE
# The routed top of the README from the GDS of the release it shows (release 1.3.1's
# is the changed top's puppis_evb/final.gds in its ECO folder).
README_GDS ?= $(TOP_DIR)/final.gds
README_IMAGE ?= doc/images/puppis_evb_routed.png
readme-image: scripts/layout_image.py
	$(call require_files,$(README_GDS))
	@mkdir -p $(PIN_DOCS_DIR) $(dir $(README_IMAGE))
	$(call logged,$(PIN_DOCS_DIR)/readme_image.log,$(LAYOUT_IMAGE) --outline evb_beam --out $(README_IMAGE) $(README_GDS))
	@cat $(PIN_DOCS_DIR)/readme_image.log
