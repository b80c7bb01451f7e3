# TOP LAYOUT
TOP_DIR := $(BUILD)/puppis_evb
TOP_NETLIST := $(SYNTH_DIR)/puppis_evb/puppis_evb.v
TOP_FUNC_SDC := constraints/puppis_evb_func.sdc
TOP_SDC := $(TOP_FUNC_SDC) constraints/puppis_evb_shift.sdc constraints/puppis_evb_bist.sdc \
  constraints/puppis_evb_io.sdc constraints/speed_grade.sdc
BEAM_LEF := $(BEAM_DIR)/views/evb_beam.lef
BEAM_SLOW_LIB := $(BEAM_DIR)/views/evb_beam_slow.lib
BEAM_FAST_LIB := $(BEAM_DIR)/views/evb_beam_fast.lib
TOP_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

TOP_VIEWS := PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TOP_TECH_LEF) \
  SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(BEAM_LEF) $(SRAM_DIR)/lef/$(SRAM_SP).lef $(SRAM_DIR)/lef/$(SRAM_DP).lef" \
  SLOW_LIB_FILES="$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C,$(SRAM_SP) $(SRAM_DP)) $(BEAM_SLOW_LIB)"
TOP_FLOORPLAN := DIE_WIDTH=2760.48 DIE_HEIGHT=2003.40
TOP_PLACE := PLACE_DENSITY=0.55 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal2 \
  SCAN_CHAINS=10 SCAN_FIRST_STAGE=*.stage1* SPARE_RADIUS=$(SPARE_RADIUS) SPARE_DENSE_RADIUS=$(SPARE_DENSE_RADIUS) \
  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*"
TOP_ENV := SPEED_GRADE=$(FLOW_GRADE) DESIGN_NAME=puppis_evb NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_FUNC_SDC) \
  RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports $(TOP_VIEWS) $(TOP_FLOORPLAN) $(TOP_PLACE)
TOP_COMMON := flow/common/views.tcl flow/common/scan.tcl flow/common/repair_log.tcl flow/common/reset_tree.tcl tools/router.tcl $(TOP_SDC) $(BEAM_LEF) $(BEAM_SLOW_LIB) $(KIT_RC)

.PHONY: top top-floorplan top-pdn top-place top-cts top-route top-finish top-gds top-layout-timing \
  top-timing top-ir top-image top-tm2-check test-tm2-check
top: top-gds top-timing top-ir top-image top-tm2-check pin-nets
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-finish: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds

# STAGES
$(TOP_DIR)/1_floorplan.sha: flow/puppis_evb/floorplan.tcl $(TOP_COMMON) $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_ENV))
$(TOP_DIR)/2_pdn.sha: flow/puppis_evb/pdn.tcl flow/common/views.tcl $(KIT_RC) $(TOP_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(TOP_ENV))
$(TOP_DIR)/3_place.sha: flow/puppis_evb/place.tcl flow/puppis_evb/budgets.tcl flow/common/spares.tcl $(TOP_COMMON) $(TOP_DIR)/2_pdn.odb FORCE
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

# CLOCK TREE, ROUTING AND FINISH
# These stages time every mode at the slow and the fast corner in one session. Hold is
# repaired with 0.1 ns in hand, which the SRAM inputs need at the slow corner, and only
# hold repair may use the delay cells.
TOP_MODE_SDC := $(TOP_FUNC_SDC) constraints/puppis_evb_shift.sdc constraints/puppis_evb_bist.sdc
TOP_CTS := FAST_LIB_FILES="$(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C,$(SRAM_SP) $(SRAM_DP)) $(BEAM_FAST_LIB)" \
  MODE_SDC_FILES="$(TOP_MODE_SDC)" PORT_BUFFER=sg13g2_buf_2 DIODE_CELL=sg13g2_antennanp CTS_CLUSTER_SIZE=8 HOLD_SLACK_MARGIN=0.1 \
  HOLD_CELLS="sg13g2_dlygate*"
TOP_ROUTE := ROUTING_LAYER_ADJUSTMENTS="Metal2 0.55 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.05 TopMetal2 0.05" \
  ANTENNA_RATIO_MARGIN=30 ANTENNA_SAFE_LAYER=Metal4 \
  DECAP_CELLS="sg13g2_decap_8 sg13g2_decap_4"
TOP_FINISH := FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"
TOP_LATE_ENV := $(TOP_ENV) $(TOP_CTS) $(TOP_ROUTE) $(TOP_FINISH)
TOP_LATE_COMMON := $(TOP_COMMON) $(BEAM_FAST_LIB) flow/puppis_evb/budgets.tcl

$(TOP_DIR)/4_cts.sha: flow/puppis_evb/cts.tcl $(TOP_LATE_COMMON) $(TOP_DIR)/3_place.odb FORCE
	$(call stamp,$(TOP_ENV) $(TOP_CTS))
$(TOP_DIR)/5_route.sha: flow/puppis_evb/route.tcl flow/common/decap.tcl $(TOP_LATE_COMMON) $(TOP_DIR)/4_cts.odb FORCE
	$(call stamp,$(TOP_ENV) $(TOP_CTS) $(TOP_ROUTE) $(TOP_FINISH))
$(TOP_DIR)/5_3_repair.sha: flow/puppis_evb/repair.tcl $(TOP_LATE_COMMON) $(TOP_DIR)/5_route.odb FORCE
	$(call stamp,$(TOP_LATE_ENV))
$(TOP_DIR)/final.sha: flow/puppis_evb/finish.tcl $(TOP_LATE_COMMON) $(TOP_DIR)/5_3_repair.odb FORCE
	$(call stamp,$(TOP_LATE_ENV))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.sha
	$(call logged,$(TOP_DIR)/logs/4_cts.log,$(TOP_LATE_ENV) $(PNR_RUN) flow/puppis_evb/cts.tcl)
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.sha
	$(call logged,$(TOP_DIR)/logs/5_route.log,$(TOP_LATE_ENV) $(PNR_RUN) flow/puppis_evb/route.tcl)
$(TOP_DIR)/5_3_repair.odb: $(TOP_DIR)/5_3_repair.sha
	$(call logged,$(TOP_DIR)/logs/5_3_repair.log,$(TOP_LATE_ENV) $(PNR_RUN) flow/puppis_evb/repair.tcl)
$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sha
	$(call logged,$(TOP_DIR)/logs/final.log,$(TOP_LATE_ENV) $(PNR_RUN) flow/puppis_evb/finish.tcl)
$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb

# Setup and hold of every mode and corner: after the tree, on global routes before and
# after their repair, and on extracted wires.
top-layout-timing: $(TOP_DIR)/final.odb
	@for stage in 4_cts 5_1_grt 5_2_grt 5_3_extracted 5_3_repair final; do echo "$$stage"; cat $(TOP_DIR)/reports/$${stage}_timing.txt; done

# GDS
# The routed DEF takes the kit's cell and SRAM layouts and the routed partition's GDS.
TOP_LEFS := $(TOP_TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BEAM_LEF) \
  $(SRAM_DIR)/lef/$(SRAM_SP).lef $(SRAM_DIR)/lef/$(SRAM_DP).lef
TOP_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(SRAM_DIR)/gds/$(SRAM_SP).gds $(SRAM_DIR)/gds/$(SRAM_DP).gds $(BEAM_DIR)/final.gds

$(TOP_DIR)/final_gds.sha: scripts/merge_gds.py $(TOP_DIR)/final.def $(TOP_LEFS) $(TOP_GDS) FORCE
	$(call stamp,$(SRAM_EMPTY_CELLS))
$(TOP_DIR)/final.gds: $(TOP_DIR)/final_gds.sha
	$(call logged,$(TOP_DIR)/logs/final_gds.log,$(MERGE_GDS) $(TOP_DIR)/final.def --top puppis_evb \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) $(foreach gds,$(TOP_GDS),--gds $(gds)) \
	  --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@)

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
# The check runs on the routed top, and must fail on the bad case and pass the good one.
top-tm2-check: $(TOP_DIR)/final.def scripts/check_tm2_spacing.py
	$(PYTHON) scripts/check_tm2_spacing.py $< --lef $(TOP_TECH_LEF) --report $(TOP_DIR)/reports/tm2_spacing.rpt
test-tm2-check: scripts/check_tm2_spacing.py tests/cases/tm2_spacing_bad.def tests/cases/tm2_spacing_good.def
	$(PYTHON) scripts/check_tm2_spacing.py tests/cases/tm2_spacing_good.def --lef $(TOP_TECH_LEF)
	@status=0; $(PYTHON) scripts/check_tm2_spacing.py tests/cases/tm2_spacing_bad.def --lef $(TOP_TECH_LEF) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "the TopMetal2 spacing check did not fail the bad layout"; exit 1; fi
