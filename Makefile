include tools/tools.mk

PYTHON ?= python3
OPENROAD ?= openroad

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_SP := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DP := RM_IHPSG13_2P_256x32_c2_bm_bist
BUILD := build

# SPEED GRADES
# One layout serves both grades. The flow closes it at 125 MHz, and the project checks run
# at the grade in GRADE (make checks-grades runs them at both).
FLOW_GRADE := 125
GRADE ?= 125
GRADES := 115 125
SYNTH_DIR := $(BUILD)/synth
BEAM_DIR := $(BUILD)/evb_beam

# RTL
BEAM_RTL ?= rtl/evb_pkg.sv rtl/evb_clock_gate.sv rtl/evb_sync.sv rtl/evb_sram_sp.sv \
  $(sort $(wildcard rtl/beam_*.sv)) rtl/evb_beam.sv
TOP_RTL ?= rtl/evb_pkg.sv $(filter-out rtl/evb_pkg.sv rtl/beam_%,$(sort $(wildcard rtl/*.sv)))

# LIBRARIES
# $(call corner_libs,CELL_CORNER,SRAM_CORNER,SRAMS)
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach sram,$(3),$(SRAM_DIR)/lib/$(sram)_$(2).lib)

# STAGE STAMPS
# A stamp holds the hashes of a step's inputs and its settings. It is rewritten only when
# that text changes, so a step reruns on new content and never on a newer date alone.
.PHONY: FORCE
FORCE:
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A step's log keeps its output; on failure the log's end is shown.
# $(call logged,LOG,COMMAND)
define logged
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(1:.log=)): see $(1)"
	@$(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }
endef

# SYNTHESIS
.PHONY: synth synth-beam synth-top
synth: synth-beam synth-top
synth-beam: $(SYNTH_DIR)/evb_beam/evb_beam.v
synth-top: $(SYNTH_DIR)/puppis_evb/puppis_evb.v

$(SYNTH_DIR)/evb_beam/inputs.sha: $(BEAM_RTL) constraints/evb_beam_func.sdc constraints/evb_beam_io.sdc constraints/speed_grade.sdc \
    tools/synth.tcl FORCE
	$(call stamp,$(BEAM_RTL) SPEED_GRADE=$(FLOW_GRADE))
$(SYNTH_DIR)/evb_beam/evb_beam.v: $(SYNTH_DIR)/evb_beam/inputs.sha
	$(call logged,$(@D)/synth.log,SPEED_GRADE=$(FLOW_GRADE) $(SYNTH_RUN) evb_beam $(@D) constraints $(BEAM_RTL))
	@cat $(@D)/summary.txt

$(SYNTH_DIR)/puppis_evb/inputs.sha: $(TOP_RTL) constraints/puppis_evb_func.sdc constraints/puppis_evb_io.sdc \
    constraints/speed_grade.sdc tools/synth.tcl FORCE
	$(call stamp,$(TOP_RTL) SPEED_GRADE=$(FLOW_GRADE))
$(SYNTH_DIR)/puppis_evb/puppis_evb.v: $(SYNTH_DIR)/puppis_evb/inputs.sha
	$(call logged,$(@D)/synth.log,SPEED_GRADE=$(FLOW_GRADE) $(SYNTH_RUN) puppis_evb $(@D) constraints $(TOP_RTL) -blackbox evb_beam)
	@cat $(@D)/summary.txt

# PARTITION LAYOUT
BEAM_SDC := constraints/evb_beam_func.sdc constraints/evb_beam_shift.sdc constraints/evb_beam_bist.sdc constraints/evb_beam_io.sdc \
  constraints/speed_grade.sdc
BEAM_VIEWS := PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS=$(SRAM_DIR)/lef/$(SRAM_SP).lef \
  SLOW_LIB_FILES="$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C,$(SRAM_SP))" \
  TYP_LIB_FILES="$(call corner_libs,typ_1p20V_25C,typ_1p20V_25C,$(SRAM_SP))" \
  FAST_LIB_FILES="$(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C,$(SRAM_SP))"
BEAM_FLOORPLAN := CORE_WIDTH=1330.56 CORE_HEIGHT=665.28 SRAM_CHANNEL=100 MACRO_HALO=10
SPARE_RADIUS := 150
SPARE_DENSE_RADIUS := 140
BEAM_PLACE := PLACE_DENSITY=0.68 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
  SCAN_CHAINS=8 SCAN_FIRST_STAGE=*.stage1* SPARE_RADIUS=$(SPARE_RADIUS) SPARE_DENSE_RADIUS=$(SPARE_DENSE_RADIUS) \
  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*"
BEAM_ENV := SPEED_GRADE=$(FLOW_GRADE) DESIGN_NAME=evb_beam NETLIST=$(SYNTH_DIR)/evb_beam/evb_beam.v SDC_FILE=constraints/evb_beam_func.sdc \
  RESULTS_DIR=$(BEAM_DIR) REPORTS_DIR=$(BEAM_DIR)/reports $(BEAM_VIEWS) $(BEAM_FLOORPLAN) $(BEAM_PLACE)
KIT_RC := flow/common/kit_rc.tcl flow/common/kit_rc_values.tcl scripts/kit_extract.tcl
BEAM_COMMON := flow/common/views.tcl flow/common/repair_log.tcl flow/common/reset_tree.tcl tools/router.tcl $(BEAM_SDC) $(KIT_RC)

.PHONY: floorplan pdn place
floorplan: $(BEAM_DIR)/1_floorplan.odb
pdn: $(BEAM_DIR)/2_pdn.odb
place: $(BEAM_DIR)/3_place.odb

$(BEAM_DIR)/1_floorplan.sha: flow/evb_beam/floorplan.tcl flow/common/scan.tcl $(BEAM_COMMON) $(SYNTH_DIR)/evb_beam/evb_beam.v FORCE
	$(call stamp,$(BEAM_ENV))
$(BEAM_DIR)/2_pdn.sha: flow/evb_beam/pdn.tcl $(BEAM_COMMON) $(BEAM_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(BEAM_ENV))
$(BEAM_DIR)/3_place.sha: flow/evb_beam/place.tcl flow/common/scan.tcl flow/common/spares.tcl $(BEAM_COMMON) $(BEAM_DIR)/2_pdn.odb FORCE
	$(call stamp,$(BEAM_ENV))

$(BEAM_DIR)/1_floorplan.odb: $(BEAM_DIR)/1_floorplan.sha
	$(call logged,$(BEAM_DIR)/logs/1_floorplan.log,$(BEAM_ENV) $(PNR_RUN) flow/evb_beam/floorplan.tcl)
$(BEAM_DIR)/2_pdn.odb: $(BEAM_DIR)/2_pdn.sha
	$(call logged,$(BEAM_DIR)/logs/2_pdn.log,$(BEAM_ENV) $(PNR_RUN) flow/evb_beam/pdn.tcl)
$(BEAM_DIR)/3_place.odb: $(BEAM_DIR)/3_place.sha
	$(call logged,$(BEAM_DIR)/logs/3_place.log,$(BEAM_ENV) $(PNR_RUN) flow/evb_beam/place.tcl)
$(BEAM_DIR)/3_place.def $(BEAM_DIR)/3_place.v: $(BEAM_DIR)/3_place.odb

# TIMING
# Each mode in a session of its own at the slow corner.
MODES := func shift bist
.PHONY: timing
timing: $(foreach mode,$(MODES),$(BEAM_DIR)/reports/3_place_timing_$(mode).txt)
	@cat $^
$(BEAM_DIR)/reports/3_place_timing_%.txt: $(BEAM_DIR)/3_place.odb constraints/evb_beam_%.sdc constraints/evb_beam_io.sdc flow/common/timing.tcl
	$(call logged,$(BEAM_DIR)/logs/3_place_timing_$*.log,$(BEAM_ENV) SDC_FILE=constraints/evb_beam_$*.sdc MODE=$* STAGE=3_place $(PNR_RUN) flow/common/timing.tcl)

# EQUIVALENCE
# The placed netlist, scan chains stitched, against the RTL with scan_en held low, and the
# synthesized netlist alone.
BEAM_SLOW_LIBS := $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C,$(SRAM_SP))
.PHONY: equivalence equivalence-synth
equivalence: $(BEAM_DIR)/3_place.odb
	$(call EQUIV_RUN,evb_beam,$(BEAM_DIR)/3_place.v,$(BEAM_DIR)/equivalence,$(SYNTH_DIR)/evb_beam/stages,\
	  $(BEAM_SLOW_LIBS),$(BEAM_RTL),stitched)
equivalence-synth: $(SYNTH_DIR)/evb_beam/evb_beam.v
	$(call EQUIV_RUN,evb_beam,$<,$(SYNTH_DIR)/evb_beam/equivalence,$(SYNTH_DIR)/evb_beam/stages,\
	  $(BEAM_SLOW_LIBS),$(BEAM_RTL))

# FLOORPLAN CHECK
# The placed partition and the flow's settings against the floorplan and scan targets.
BEAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_SP).lef
CHECK_FLOORPLAN = $(BEAM_ENV) python3 scripts/check_floorplan.py $(foreach lef,$(BEAM_LEFS),--lef $(lef))
.PHONY: check-floorplan check-floorplan-case
check-floorplan: $(BEAM_DIR)/3_place.odb scripts/check_floorplan.py
	@$(CHECK_FLOORPLAN) $(BEAM_DIR)/3_place.def

# The routed partition against the frozen outline, with its utilization reported.
.PHONY: check-floorplan-routed
check-floorplan-routed: $(BEAM_DIR)/6_final.odb scripts/check_floorplan.py
	@$(CHECK_FLOORPLAN) --routed $(BEAM_DIR)/6_final.def

# The check must run through and fail on a floorplan that breaks its targets.
check-floorplan-case: scripts/check_floorplan.py tests/cases/floorplan_bad.def
	@mkdir -p $(BEAM_DIR)/reports
	@$(CHECK_FLOORPLAN) tests/cases/floorplan_bad.def > $(BEAM_DIR)/reports/floorplan_bad.txt 2>&1; \
	status=$$?; cat $(BEAM_DIR)/reports/floorplan_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: [0-9]* faults' $(BEAM_DIR)/reports/floorplan_bad.txt && \
	  grep -q '^fault: core [0-9.]* x [0-9.]* um is not the frozen' $(BEAM_DIR)/reports/floorplan_bad.txt; then \
	  echo "the check failed on tests/cases/floorplan_bad.def, as it must"; \
	else echo "the check did not fail on tests/cases/floorplan_bad.def"; exit 1; fi

# PARTITION CLOCK TREE, ROUTING AND FINISH
# Settings by stage. The tree keeps to the Liberty fanout limit of 8, and hold is repaired
# with 0.1 ns in hand, which the SRAM inputs need at the slow corner.
BEAM_CTS := PORT_BUFFER=sg13g2_buf_2 CTS_CLUSTER_SIZE=8 CTS_MAX_SKEW=0.15 CTS_ROOT_BUFFER=sg13g2_buf_16 \
  CTS_BUFFERS="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" SRAM_CLOCK_BUFFER=sg13g2_buf_8 \
  SETUP_SLACK_MARGIN=0.05 HOLD_SLACK_MARGIN=0.1 HOLD_CELLS="sg13g2_dlygate*"
BEAM_ROUTE := ROUTING_LAYER_ADJUSTMENTS="Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15" \
  DIODE_CELL=sg13g2_antennanp ANTENNA_RATIO_MARGIN=30 DECAP_CELLS="sg13g2_decap_8 sg13g2_decap_4"
BEAM_FINISH := FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"
BEAM_LATE_ENV := $(BEAM_ENV) $(BEAM_CTS) $(BEAM_ROUTE) $(BEAM_FINISH)

.PHONY: cts route finish gds layout-timing
cts: $(BEAM_DIR)/4_cts.odb
route: $(BEAM_DIR)/5_route.odb
finish: $(BEAM_DIR)/6_final.odb
gds: $(BEAM_DIR)/final.def $(BEAM_DIR)/final.gds

$(BEAM_DIR)/4_cts.sha: flow/evb_beam/cts.tcl $(BEAM_COMMON) $(BEAM_DIR)/3_place.odb FORCE
	$(call stamp,$(BEAM_ENV) $(BEAM_CTS))
$(BEAM_DIR)/5_route.sha: flow/evb_beam/route.tcl flow/common/decap.tcl $(BEAM_COMMON) $(BEAM_DIR)/4_cts.odb FORCE
	$(call stamp,$(BEAM_ENV) $(BEAM_CTS) $(BEAM_ROUTE) $(BEAM_FINISH))
$(BEAM_DIR)/6_final.sha: flow/evb_beam/finish.tcl $(BEAM_COMMON) $(BEAM_DIR)/5_route.odb FORCE
	$(call stamp,$(BEAM_LATE_ENV))

$(BEAM_DIR)/4_cts.odb: $(BEAM_DIR)/4_cts.sha
	$(call logged,$(BEAM_DIR)/logs/4_cts.log,$(BEAM_LATE_ENV) $(PNR_RUN) flow/evb_beam/cts.tcl)
$(BEAM_DIR)/5_route.odb: $(BEAM_DIR)/5_route.sha
	$(call logged,$(BEAM_DIR)/logs/5_route.log,$(BEAM_LATE_ENV) $(PNR_RUN) flow/evb_beam/route.tcl)
$(BEAM_DIR)/6_final.odb: $(BEAM_DIR)/6_final.sha
	$(call logged,$(BEAM_DIR)/logs/6_final.log,$(BEAM_LATE_ENV) $(PNR_RUN) flow/evb_beam/finish.tcl)
$(BEAM_DIR)/6_final.def $(BEAM_DIR)/6_final.v: $(BEAM_DIR)/6_final.odb

# Setup and hold of every mode at the slow and fast corners: after the tree, on global
# routes before and after their repair, and on extracted wires.
layout-timing: $(BEAM_DIR)/6_final.odb
	@for stage in 4_cts 5_1_grt 5_2_grt 6_final; do echo "$$stage"; cat $(BEAM_DIR)/reports/$${stage}_timing.txt; done

# GDS
# The kit's cell and SRAM layouts go into the routed DEF. The SRAM's bit-cell kit has
# cells that are empty in the kit's own GDS.
BEAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_SP).gds
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
MERGE_GDS = $(PYTHON) scripts/merge_gds.py --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map

$(BEAM_DIR)/6_final_gds.sha: scripts/merge_gds.py $(BEAM_DIR)/6_final.def $(BEAM_LEFS) $(BEAM_GDS) FORCE
	$(call stamp,$(SRAM_EMPTY_CELLS))
$(BEAM_DIR)/6_final.gds: $(BEAM_DIR)/6_final_gds.sha
	$(call logged,$(BEAM_DIR)/logs/6_final_gds.log,$(MERGE_GDS) $(BEAM_DIR)/6_final.def --top evb_beam \
	  $(foreach lef,$(BEAM_LEFS),--lef $(lef)) $(foreach gds,$(BEAM_GDS),--gds $(gds)) \
	  --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@)

# Sign-off reads the final layout under these names.
$(BEAM_DIR)/final.def: $(BEAM_DIR)/6_final.odb
	cp $(BEAM_DIR)/6_final.def $@
$(BEAM_DIR)/final.gds: $(BEAM_DIR)/6_final.gds
	cp $< $@

# PARTITION VIEWS
# LEF of the routed partition and one Liberty view per corner, each in its own session.
CORNERS := slow typ fast
.PHONY: abstract
abstract: $(foreach corner,$(CORNERS),$(BEAM_DIR)/views/evb_beam_$(corner).lib)
$(BEAM_DIR)/views/evb_beam_%.lib: $(BEAM_DIR)/6_final.odb flow/evb_beam/abstract.tcl flow/common/antenna_lef.tcl $(BEAM_SDC)
	$(call logged,$(BEAM_DIR)/logs/abstract_$*.log,$(BEAM_ENV) CORNER=$* STAGE=6_final $(PNR_RUN) flow/evb_beam/abstract.tcl)
$(BEAM_DIR)/views/evb_beam.lef: $(BEAM_DIR)/views/evb_beam_slow.lib

# CI
# Synthesis and placement of the partition stop on an unconstrained endpoint, a
# constraint that names nothing, an illegal macro or an unconnected supply pin.
.PHONY: all ci-flow clean
all: synth place timing abstract check-floorplan
ci-flow: check-floorplan-case place check-floorplan equivalence

clean:
	rm -rf $(SYNTH_DIR) $(BEAM_DIR)

-include flow/puppis_evb/rules.mk
include flow/checks.mk
include flow/budgets.mk
include flow/spares.mk
include flow/antenna.mk
include flow/reset_crossings.mk
-include flow/levels.mk

# CONTINUOUS INTEGRATION
# The test command of the README: benches, the partition flow through placement, the
# equivalence check, early sign-off of both levels and the project's own checks.
.PHONY: ci
ci:
	JOBS=$(JOBS) scripts/ci.sh
JOBS ?= 8

# SIGN-OFF
# Both levels to GDS, the sign-off command on the partition and then the top at each speed
# grade, and the project's own checks, the hand-off and the ECO stage on the final layouts
# (flow/release.mk). SIGNOFF_FLAGS passes --release or --record to every run. Runs that
# need no other go side by side, SIGNOFF_PARALLEL at a time with SIGNOFF_JOBS each.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 4
SIGNOFF_JOBS ?= 4
include flow/release.mk
include flow/correlation.mk

# DOCUMENT FIGURES
# Placed cells by class, and the pictures of the routed layouts.
include flow/doc.mk

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlists, parasitics, constraints and the power and IR reports of
# both levels, one folder a level in build/handoff. make handoff reads the sign-off runs
# named by HANDOFF_BEAM_RUN and HANDOFF_TOP_RUN, by default those of make signoff.
include flow/handoff.mk
include flow/views.mk
-include flow/pins.mk

# ECO STAGE
# Metal-only changes on the released layouts (make eco ECO_CASE=tests/cases/eco_NAME).
include flow/eco.mk
include flow/eco_signoff.mk
-include flow/base_record.mk
