# TOP LAYOUT
TOP_DIR := $(BUILD)/puppis_evb
TOP_NETLIST := $(SYNTH_DIR)/puppis_evb/puppis_evb.v
TOP_FUNC_SDC := constraints/puppis_evb_func.sdc
TOP_SDC := $(TOP_FUNC_SDC) constraints/puppis_evb_shift.sdc constraints/puppis_evb_bist.sdc \
  constraints/puppis_evb_io.sdc
BEAM_LEF := $(BEAM_DIR)/views/evb_beam.lef
BEAM_SLOW_LIB := $(BEAM_DIR)/views/evb_beam_slow.lib
TOP_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

TOP_VIEWS := PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TOP_TECH_LEF) \
  SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(BEAM_LEF) $(SRAM_DIR)/lef/$(SRAM_SP).lef $(SRAM_DIR)/lef/$(SRAM_DP).lef" \
  SLOW_LIB_FILES="$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C,$(SRAM_SP) $(SRAM_DP)) $(BEAM_SLOW_LIB)"
TOP_PLACE := PLACE_DENSITY=0.55 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal2 \
  SCAN_CHAINS=10 SCAN_FIRST_STAGE=*.stage1* \
  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*"
TOP_ENV := DESIGN_NAME=puppis_evb NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_FUNC_SDC) \
  RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports $(TOP_VIEWS) $(TOP_PLACE)
TOP_COMMON := flow/common/views.tcl flow/common/scan.tcl $(TOP_SDC) $(BEAM_LEF) $(BEAM_SLOW_LIB)

.PHONY: top top-floorplan top-pdn top-place top-timing top-ir top-image top-tm2-check test-tm2-check
top: top-place top-timing top-ir top-image top-tm2-check
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb

# STAGES
$(TOP_DIR)/1_floorplan.sha: flow/puppis_evb/floorplan.tcl $(TOP_COMMON) $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_ENV))
$(TOP_DIR)/2_pdn.sha: flow/puppis_evb/pdn.tcl flow/common/views.tcl $(TOP_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(TOP_ENV))
$(TOP_DIR)/3_place.sha: flow/puppis_evb/place.tcl $(TOP_COMMON) $(TOP_DIR)/2_pdn.odb FORCE
	$(call stamp,$(TOP_ENV))

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.sha
	@mkdir -p $(TOP_DIR)/reports
	$(call logged,$(TOP_DIR)/logs/1_floorplan.log,$(TOP_ENV) $(PNR_RUN) flow/puppis_evb/floorplan.tcl)
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_pdn.sha
	$(call logged,$(TOP_DIR)/logs/2_pdn.log,$(TOP_ENV) $(PNR_RUN) flow/puppis_evb/pdn.tcl)
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.sha
	$(call logged,$(TOP_DIR)/logs/3_place.log,$(TOP_ENV) $(PNR_RUN) flow/puppis_evb/place.tcl)
$(TOP_DIR)/1_floorplan.def: $(TOP_DIR)/1_floorplan.odb
$(TOP_DIR)/2_pdn.def: $(TOP_DIR)/2_pdn.odb
$(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v: $(TOP_DIR)/3_place.odb

# TIMING
# Each mode in a session of its own at the slow corner, with the partition's timing view.
top-timing: $(foreach mode,$(MODES),$(TOP_DIR)/reports/3_place_timing_$(mode).txt)
	@cat $^
$(TOP_DIR)/reports/3_place_timing_%.txt: $(TOP_DIR)/3_place.odb constraints/puppis_evb_%.sdc constraints/puppis_evb_io.sdc \
    flow/common/timing.tcl
	$(call logged,$(TOP_DIR)/logs/3_place_timing_$*.log,$(TOP_ENV) SDC_FILE=constraints/puppis_evb_$*.sdc MODE=$* STAGE=3_place $(PNR_RUN) flow/common/timing.tcl)

# STATIC DROP
top-ir: $(TOP_DIR)/reports/ir_VDD.csv
	@grep -h -A9 "IR report" $(TOP_DIR)/logs/ir.log
$(TOP_DIR)/reports/ir_VDD.csv: $(TOP_DIR)/3_place.odb flow/puppis_evb/ir.tcl
	$(call logged,$(TOP_DIR)/logs/ir.log,$(TOP_ENV) $(PNR_RUN) flow/puppis_evb/ir.tcl)

# PICTURE
top-image: $(TOP_DIR)/3_place.png
$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.def flow/puppis_evb/image.tcl
	$(call logged,$(TOP_DIR)/logs/image.log,QT_QPA_PLATFORM=offscreen $(TOP_VIEWS) IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -exit flow/puppis_evb/image.tcl)

# TOPMETAL2 SPACING
# The check runs on the placed top, and must fail on the bad case and pass the good one.
top-tm2-check: $(TOP_DIR)/3_place.def scripts/check_tm2_spacing.py
	$(PYTHON) scripts/check_tm2_spacing.py $< --lef $(TOP_TECH_LEF) --report $(TOP_DIR)/reports/tm2_spacing.rpt
test-tm2-check: scripts/check_tm2_spacing.py tests/cases/tm2_spacing_bad.def tests/cases/tm2_spacing_good.def
	$(PYTHON) scripts/check_tm2_spacing.py tests/cases/tm2_spacing_good.def --lef $(TOP_TECH_LEF)
	@status=0; $(PYTHON) scripts/check_tm2_spacing.py tests/cases/tm2_spacing_bad.def --lef $(TOP_TECH_LEF) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "the TopMetal2 spacing check did not fail the bad layout"; exit 1; fi
