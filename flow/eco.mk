# ECO STAGE
# make eco ECO_CASE=tests/cases/eco_NAME makes a metal-only change to one released level
# in $(BUILD)/eco/NAME. That folder mirrors the build folder: the released files of both
# levels stand in it, and the changed level's layout, GDS, netlist, SPEF and views replace
# the released ones, so the project's checks run there with BUILD pointed at it. The
# stage's own files, the changed RTL's netlist among them, stay in its change folder,
# where no stamp of the release looks.
include tools/eco.mk

ECO_BAD_CASE := tests/cases/eco_too_many
ECO_CASES ?= $(filter-out $(ECO_BAD_CASE) $(ECO_DIODES_BAD_CASE),$(patsubst %/case.mk,%,$(sort $(wildcard tests/cases/eco_*/case.mk))))
ECO_REACH := 300
ECO_LEAF_WIRE := 100
ECO_GATE_CELLS := sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
  sg13g2_xor2_1 sg13g2_buf_4
ECO_TIE_CELLS := sg13g2_tielo sg13g2_tiehi
ECO_STD_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco eco-source eco-tests eco-case-bad eco-diodes-case-bad eco-checks-case
eco:
	$(if $(ECO_CASE),,$(error give the change as ECO_CASE=tests/cases/eco_NAME))
	@mkdir -p $(ECO_WORK)
	@date +%s > $(ECO_WORK)/started.txt
	@$(MAKE) --no-print-directory $(ECO_BENCH) $(ECO_DIR)/eco_report.txt
	@cat $(ECO_DIR)/eco_report.txt

# The patched sources alone, of ECO_CASE or of every case, for the checks that read no
# layout.
eco-source:
	@for case in $(or $(ECO_CASE),$(ECO_CASES) $(ECO_BAD_CASE)); do \
	  $(MAKE) --no-print-directory eco-case-source ECO_CASE=$$case || exit 1; done

# Every case, each a make of its own, with a verdict for each at the end.
eco-tests:
	@status=0; for case in $(ECO_CASES); do \
	  if $(MAKE) --no-print-directory eco ECO_CASE=$$case; then echo "PASS $$case"; else echo "FAIL $$case"; status=1; fi; \
	done; exit $$status

# The stage must stop on a change that needs more spares than the clusters in reach
# hold, and name what is missing.
ECO_BAD_LOG := $(BUILD)/eco/too_many.log
eco-case-bad: $(ECO_BAD_CASE)/case.mk
	@mkdir -p $(dir $(ECO_BAD_LOG))
	@if $(MAKE) --no-print-directory eco ECO_CASE=$(ECO_BAD_CASE) > $(ECO_BAD_LOG) 2>&1; then \
	  echo "the ECO stage passed $(ECO_BAD_CASE)"; exit 1; \
	elif grep -q '^missing: [0-9]* of [0-9]* sg13g2_[a-z0-9_]* within $(ECO_REACH) um' $(ECO_BAD_LOG); then \
	  grep '^missing: ' $(ECO_BAD_LOG); echo "the ECO stage failed on $(ECO_BAD_CASE), as it must"; \
	else tail -20 $(ECO_BAD_LOG); echo "the ECO stage did not fail on $(ECO_BAD_CASE) for want of spares"; exit 1; fi

# The diode kind must stop in its edit, before the router runs, when more pins ask for a
# diode than the clusters in reach hold, and name each net left without one.
ECO_DIODES_BAD_CASE := tests/cases/eco_diodes_too_many
ECO_DIODES_BAD_DIR := $(BUILD)/eco/diodes_too_many
ECO_DIODES_BAD_LOG := $(BUILD)/eco/diodes_too_many.log
eco-diodes-case-bad: $(ECO_DIODES_BAD_CASE)/case.mk flow/eco/diodes.tcl
	@mkdir -p $(dir $(ECO_DIODES_BAD_LOG))
	@rm -f $(ECO_DIODES_BAD_DIR)/1_edit.odb $(ECO_DIODES_BAD_DIR)/logs/2_route.log
	@if $(MAKE) --no-print-directory eco ECO_CASE=$(ECO_DIODES_BAD_CASE) > $(ECO_DIODES_BAD_LOG) 2>&1; then \
	  echo "the ECO stage passed $(ECO_DIODES_BAD_CASE)"; exit 1; \
	elif [ -e $(ECO_DIODES_BAD_DIR)/logs/2_route.log ]; then \
	  tail -20 $(ECO_DIODES_BAD_LOG); echo "the ECO stage reached the router on $(ECO_DIODES_BAD_CASE)"; exit 1; \
	elif grep -q '^missing: no free spare diode within [0-9]* um of pin [^ ]* for net [^ ]*$$' $(ECO_DIODES_BAD_LOG); then \
	  grep '^missing: ' $(ECO_DIODES_BAD_LOG); echo "the ECO stage failed on $(ECO_DIODES_BAD_CASE) in its edit, as it must"; \
	else tail -20 $(ECO_DIODES_BAD_LOG); echo "the ECO stage did not fail on $(ECO_DIODES_BAD_CASE) for want of diodes"; exit 1; fi

# The stage's own checks must fail on bad inputs, taken from the results of the
# partition's case: its changed layout against the released netlist, which lacks the
# change, and the release's partition after its clock tree against its final layout,
# which gained repair and decap cells since.
ECO_CHECKS_CASE_DIR := $(BUILD)/eco/beam
ECO_CHECKS_CASE_WORK := $(ECO_CHECKS_CASE_DIR)/change/checks_case
eco-checks-case: scripts/eco_verify.py scripts/eco_report.py
	$(call require_files,$(ECO_CHECKS_CASE_DIR)/evb_beam/6_final.v $(ECO_CHECKS_CASE_DIR)/1_edit_map.txt \
	  $(ECO_CHECKS_CASE_DIR)/eco_report.txt)
	@mkdir -p $(ECO_CHECKS_CASE_WORK)
	@$(PYTHON) scripts/eco_verify.py $(foreach lib,$(BEAM_SLOW_LIBS),--liberty $(lib)) --top evb_beam \
	  --reference $(ECO_CHECKS_CASE_DIR)/synth/evb_beam/evb_beam.v --layout $(ECO_CHECKS_CASE_DIR)/evb_beam/6_final.v \
	  --rename $(ECO_CHECKS_CASE_DIR)/1_edit_map.txt --ignore-port scan_out --work $(ECO_CHECKS_CASE_WORK) \
	  --report $(ECO_CHECKS_CASE_WORK)/verify.txt > /dev/null; status=$$?; cat $(ECO_CHECKS_CASE_WORK)/verify.txt; \
	if [ $$status -eq 1 ] && grep -q '^  different: port:cfg_rdata\[18\]$$' $(ECO_CHECKS_CASE_WORK)/verify.txt; then \
	  echo "the netlist check failed on the changed partition against the released netlist, as it must"; \
	else echo "the netlist check did not fail on the changed partition against the released netlist"; exit 1; fi
	@$(PYTHON) scripts/eco_report.py --name checks_case --level evb_beam --kind function \
	  --released $(ECO_CHECKS_CASE_DIR)/evb_beam/4_cts.def --final $(ECO_CHECKS_CASE_DIR)/change/0_released.def \
	  --work $(ECO_CHECKS_CASE_DIR) --timing-before $(ECO_CHECKS_CASE_DIR)/change/timing_released.txt \
	  --timing-after $(ECO_CHECKS_CASE_DIR)/change/timing_released.txt --out $(ECO_CHECKS_CASE_WORK)/report.txt \
	  > $(ECO_CHECKS_CASE_WORK)/report.log; status=$$?; grep -A4 '^Cells' $(ECO_CHECKS_CASE_WORK)/report.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: [0-9]* cells added' $(ECO_CHECKS_CASE_WORK)/report.log; then \
	  echo "the ECO figures failed on the partition after its clock tree against its final layout, as they must"; \
	else echo "the ECO figures did not fail on the partition after its clock tree against its final layout"; exit 1; fi

ifneq ($(ECO_CASE),)
# The stage's scripts walk sets of names, so hashing is fixed for a run to repeat exactly.
export PYTHONHASHSEED := 0
ECO_NAME := $(patsubst eco_%,%,$(notdir $(patsubst %/,%,$(ECO_CASE))))
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_WORK := $(ECO_DIR)/change
ECO_SOURCE := $(ECO_DIR)/source
include $(ECO_CASE)/case.mk

# PATCHED SOURCES
# A case carries its change as one patch on the main sources. The files that it names are
# copied into the ECO's folder and patched there, and ECO_RTL and ECO_BENCH name those
# copies. A copy whose content is unchanged keeps its date, so nothing behind it is made
# again.
ifneq ($(ECO_PATCH),)
ECO_PATCHED_FILES := $(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCH)))
ifneq ($(filter-out $(addprefix $(ECO_SOURCE)/,$(ECO_PATCHED_FILES)),$(ECO_RTL) $(ECO_BENCH)),)
$(error $(filter-out $(addprefix $(ECO_SOURCE)/,$(ECO_PATCHED_FILES)),$(ECO_RTL) $(ECO_BENCH)) in $(ECO_CASE)/case.mk \
  is no copy that $(ECO_PATCH) makes)
endif

$(ECO_SOURCE)/inputs.sha: $(ECO_PATCH) $(ECO_PATCHED_FILES) FORCE
	$(call stamp,$(ECO_PATCHED_FILES))

# Hunks may move but never take fuzz, so a patch whose context has changed in the main
# sources stops here rather than landing beside the line it was made for.
$(ECO_SOURCE)/patched.txt: $(ECO_SOURCE)/inputs.sha
	@rm -rf $(ECO_SOURCE)/new && mkdir -p $(ECO_SOURCE)/new
	@cp --parents $(ECO_PATCHED_FILES) $(ECO_SOURCE)/new/
	@patch -d $(ECO_SOURCE)/new -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(ECO_PATCH) > $(ECO_SOURCE)/patch.log 2>&1 || { cat $(ECO_SOURCE)/patch.log; \
	  echo "$(ECO_PATCH) no longer applies to the main sources: make it again on them"; exit 1; }
	@cd $(ECO_SOURCE)/new && for file in $(ECO_PATCHED_FILES); do \
	  mkdir -p ../$$(dirname $$file) && { cmp -s $$file ../$$file || mv $$file ../$$file; }; done
	@rm -rf $(ECO_SOURCE)/new
	@mv $(ECO_SOURCE)/patch.log $@
	@echo "patched copies in $(ECO_SOURCE): $(ECO_PATCHED_FILES)"

$(addprefix $(ECO_SOURCE)/,$(ECO_PATCHED_FILES)): $(ECO_SOURCE)/patched.txt
endif

.PHONY: eco-case-source
eco-case-source: $(ECO_RTL) $(ECO_BENCH)

# LEVEL
ifeq ($(ECO_LEVEL),evb_beam)
ECO_STAGE := 6_final
ECO_BASE_RTL := $(BEAM_RTL)
ECO_BLACKBOX :=
ECO_LIBERTY := $(BEAM_SLOW_LIBS)
ECO_ENV := $(BEAM_LATE_ENV) MODE_SDC_FILES="constraints/evb_beam_func.sdc constraints/evb_beam_shift.sdc constraints/evb_beam_bist.sdc"
ECO_MIRROR := $(ECO_DIR)/evb_beam/final.def $(ECO_DIR)/evb_beam/final.gds \
  $(foreach corner,$(CORNERS),$(ECO_DIR)/evb_beam/views/evb_beam_$(corner).lib)
ECO_MIRROR_TOP := $(ECO_DIR)/puppis_evb/final.gds
else ifeq ($(ECO_LEVEL),puppis_evb)
ECO_STAGE := final
ECO_BASE_RTL := $(TOP_RTL)
ECO_BLACKBOX := -blackbox evb_beam
ECO_LIBERTY := $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C,$(SRAM_SP) $(SRAM_DP)) $(BEAM_SLOW_LIB)
ECO_ENV := $(TOP_LATE_ENV)
ECO_MIRROR :=
ECO_MIRROR_TOP := $(ECO_DIR)/puppis_evb/final.gds
else
$(error $(ECO_CASE)/case.mk gives ECO_LEVEL '$(ECO_LEVEL)', not evb_beam or puppis_evb)
endif
ECO_RUN_ENV := $(ECO_ENV) ECO_NAME=$(ECO_NAME) ECO_DIR=$(ECO_DIR) RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports
ECO_RELEASED := $(BUILD)/$(ECO_LEVEL)/$(ECO_STAGE)
ECO_LEVEL_DIR := $(ECO_DIR)/$(ECO_LEVEL)

# Each changed RTL file replaces the file of the same name.
ECO_RTL_FILES := $(foreach file,$(ECO_BASE_RTL),$(or $(filter %/$(notdir $(file)),$(ECO_RTL)),$(file)))
ifneq ($(filter-out $(ECO_RTL_FILES),$(ECO_RTL)),)
$(error $(filter-out $(ECO_RTL_FILES),$(ECO_RTL)) replace no RTL file of $(ECO_LEVEL))
endif

# SEED
# The released files of both levels as they stand, and a copy of the start, which the
# finish stage overwrites in the mirror. The stamps of the copied stages name their
# build folder, so they are pointed at the mirror, their hashes and dates kept. The seed
# is taken again when the released layout's content changes, and the stage never builds
# the release itself.
ECO_SEED := $(ECO_WORK)/seed.sha
$(ECO_SEED): FORCE
	@test -f $(ECO_RELEASED).odb || { echo "no released layout $(ECO_RELEASED).odb, build it first"; exit 1; }
	@mkdir -p $(ECO_WORK) $(ECO_DIR)/logs $(ECO_DIR)/reports
	@sha256sum $(ECO_RELEASED).odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  echo "seeding $(ECO_DIR) from $(BUILD)"; \
	  rm -rf $(ECO_DIR)/synth $(ECO_DIR)/evb_beam $(ECO_DIR)/puppis_evb && \
	  cp -a $(SYNTH_DIR) $(ECO_DIR)/synth && cp -a $(BEAM_DIR) $(ECO_DIR)/evb_beam && \
	  { [ ! -f $(TOP_DIR)/final.odb ] || cp -a $(TOP_DIR) $(ECO_DIR)/puppis_evb; } && \
	  $(PYTHON) scripts/eco_restamp.py $(ECO_DIR) --level evb_beam --level puppis_evb && \
	  cp $(ECO_RELEASED).odb $(ECO_WORK)/0_released.odb && cp $(ECO_RELEASED).def $(ECO_WORK)/0_released.def && \
	  cp $(ECO_RELEASED).v $(ECO_WORK)/0_released.v && \
	  cp $(BUILD)/$(ECO_LEVEL)/reports/3_place_spares.txt $(ECO_WORK)/0_released_spares.txt && \
	  mv $@.new $@; fi

# CHANGED NETLIST
ECO_SYNTH_DIR := $(ECO_WORK)/synth/$(ECO_LEVEL)
$(ECO_SYNTH_DIR)/$(ECO_LEVEL).v: $(ECO_RTL_FILES) constraints/$(ECO_LEVEL)_func.sdc constraints/$(ECO_LEVEL)_io.sdc \
    constraints/speed_grade.sdc tools/synth.tcl
	$(call logged,$(@D)/synth.log,SPEED_GRADE=$(FLOW_GRADE) $(SYNTH_RUN) $(ECO_LEVEL) $(@D) constraints $(ECO_RTL_FILES) $(ECO_BLACKBOX))
	@cat $(@D)/summary.txt

# CONES
# Registers and outputs that differ from the released netlist, new registers and clock
# gates, and the logic in front of them back to signals that the layout already has.
$(ECO_WORK)/points.tsv: $(ECO_SYNTH_DIR)/$(ECO_LEVEL).v $(ECO_SEED) scripts/eco_cones.py scripts/eco_netlist.py
	$(call logged,$(ECO_WORK)/cones.log,$(PYTHON) scripts/eco_cones.py $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	  --top $(ECO_LEVEL) --released $(ECO_DIR)/synth/$(ECO_LEVEL)/$(ECO_LEVEL).v \
	  --released-registers $(ECO_DIR)/synth/$(ECO_LEVEL)/registers.tsv --changed $< \
	  --changed-registers $(ECO_SYNTH_DIR)/registers.tsv --layout $(ECO_WORK)/0_released.v --work $(ECO_WORK))
	@cat $(ECO_WORK)/cones.txt

$(ECO_WORK)/gates.tsv: $(ECO_WORK)/points.tsv tools/eco_map.tcl scripts/eco_gates.py
	$(call logged,$(ECO_WORK)/map.log,$(call ECO_MAP_RUN,$(ECO_WORK)/cone.v,$(ECO_WORK)/mapped.v,$(ECO_STD_LIB),\
	  $(ECO_GATE_CELLS) $(ECO_TIE_CELLS)))
	$(PYTHON) scripts/eco_gates.py $(ECO_WORK)/mapped.v --liberty $(ECO_STD_LIB) \
	  $(foreach cell,$(ECO_GATE_CELLS) $(ECO_TIE_CELLS),--allow $(cell)) --out $@

# EDIT
ifeq ($(ECO_KIND),function)
$(ECO_DIR)/1_edit.odb: $(ECO_WORK)/gates.tsv flow/eco/function.tcl flow/eco/layout.tcl
	$(call logged,$(ECO_DIR)/logs/1_edit.log,$(ECO_RUN_ENV) ECO_REACH=$(ECO_REACH) ECO_LEAF_WIRE=$(ECO_LEAF_WIRE) \
	  ECO_START=$(ECO_WORK)/0_released.odb \
	  ECO_CONES=$(ECO_WORK) ECO_SPARES=$(ECO_WORK)/0_released_spares.txt $(PNR_RUN) flow/eco/function.tcl)
	@tail -n +2 $(ECO_DIR)/1_edit_report.txt
else ifeq ($(ECO_KIND),timing)
$(ECO_DIR)/1_edit.odb: $(ECO_SEED) $(ECO_SDC) flow/eco/timing.tcl $(KIT_RC)
	$(call logged,$(ECO_DIR)/logs/1_edit.log,$(ECO_RUN_ENV) ECO_START_DB=$(ECO_WORK)/0_released.odb ECO_SDC="$(ECO_SDC)" \
	  $(PNR_RUN) flow/eco/timing.tcl)
	@cat $(ECO_DIR)/1_edit_report.txt
else ifeq ($(ECO_KIND),diodes)
# One free spare diode joins each net of ECO_NETS, nearest its port. A case on a layout
# that an earlier change made names that change's netlist and map for the check.
$(ECO_DIR)/1_edit.odb: $(ECO_SEED) $(ECO_CASE)/case.mk $(ECO_REFERENCE_MAP) flow/eco/diodes.tcl flow/eco/layout.tcl
	$(call logged,$(ECO_DIR)/logs/1_edit.log,$(ECO_RUN_ENV) ECO_REACH=$(ECO_REACH) ECO_START=$(ECO_WORK)/0_released.odb \
	  ECO_NETS='$(ECO_NETS)' ECO_MAP=$(ECO_REFERENCE_MAP) $(PNR_RUN) flow/eco/diodes.tcl)
	@tail -n +2 $(ECO_DIR)/1_edit_report.txt
else
$(error $(ECO_CASE)/case.mk gives ECO_KIND '$(ECO_KIND)', not function, timing or diodes)
endif

# ROUTE
# The changed nets alone, every other net held; then antennas, repaired with spare
# diodes and routed again.
$(ECO_DIR)/2_route.odb: $(ECO_DIR)/1_edit.odb flow/eco/def.tcl flow/eco/route.tcl tools/router.tcl flow/eco/antenna.tcl \
    scripts/eco_route.py scripts/eco_splice_def.py
	$(call logged,$(ECO_DIR)/logs/1_edit_def.log,ECO_DIR=$(ECO_DIR) $(PNR_RUN) flow/eco/def.tcl)
	$(call logged,$(ECO_DIR)/logs/2_route.log,$(ECO_RUN_ENV) ECO_REACH=$(ECO_REACH) ECO_ROUTE_OPTIONS='$(ECO_ROUTE_OPTIONS)' \
	  $(PYTHON) scripts/eco_route.py \
	  --layout-command '$(PNR_RUN)' --work $(ECO_DIR))
	@tail -1 $(ECO_DIR)/logs/2_route.log

# FINISH
# Checks, then the layout, DEF and netlist under the level's own names in the mirror,
# and its extracted wires.
$(ECO_LEVEL_DIR)/$(ECO_STAGE).odb: $(ECO_DIR)/2_route.odb flow/eco/finish.tcl flow/eco/scenes.tcl flow/common/spef.tcl $(KIT_RC)
	$(call logged,$(ECO_DIR)/logs/3_finish.log,$(ECO_RUN_ENV) RESULTS_DIR=$(ECO_LEVEL_DIR) ECO_STAGE=$(ECO_STAGE) \
	  $(PNR_RUN) flow/eco/finish.tcl)
	$(call logged,$(ECO_DIR)/logs/3_spef.log,$(ECO_RUN_ENV) STAGE_ODB=$@ SPEF_FILES=$(ECO_LEVEL_DIR)/$(ECO_STAGE).spef \
	  $(PNR_RUN) flow/common/spef.tcl)

# The mirror's GDS and views come from the project's own rules, run on the mirror. The
# copies of the release go first, and the changed layout counts as old there, so that
# nothing behind it is built again.
ECO_MIRROR_STALE := $(ECO_MIRROR) $(ECO_DIR)/evb_beam/6_final.gds $(ECO_DIR)/evb_beam/views/evb_beam.lef $(ECO_MIRROR_TOP)
$(ECO_WORK)/mirror.txt: $(ECO_LEVEL_DIR)/$(ECO_STAGE).odb
	@rm -f $(if $(ECO_MIRROR),$(ECO_MIRROR_STALE),$(ECO_MIRROR_TOP))
	$(if $(ECO_MIRROR),$(MAKE) --no-print-directory BUILD=$(ECO_DIR) ECO_CASE= THREADS=$(THREADS) \
	  -o $(ECO_LEVEL_DIR)/$(ECO_STAGE).odb $(ECO_MIRROR))
	@if [ -f $(ECO_DIR)/puppis_evb/final.odb ]; then \
	  $(MAKE) --no-print-directory BUILD=$(ECO_DIR) ECO_CASE= THREADS=$(THREADS) -o $(ECO_DIR)/puppis_evb/final.odb \
	    -o $(ECO_DIR)/evb_beam/6_final.odb $(ECO_MIRROR_TOP); \
	else echo "no released top in $(BUILD): its GDS is not merged again"; fi
	@ls -l $(ECO_MIRROR) $(wildcard $(ECO_MIRROR_TOP)) > $@

# CHECK OF THE RESULT
# The changed layout's netlist against the netlist of the changed RTL (of the released
# RTL for a timing fix, or the one that a diode case names), point by point, with the
# used spares under the names of the registers and clock gates they stand for.
ECO_REFERENCE := $(if $(filter function,$(ECO_KIND)),$(ECO_SYNTH_DIR),$(ECO_DIR)/synth/$(ECO_LEVEL))/$(ECO_LEVEL).v
ifeq ($(ECO_KIND),diodes)
ECO_REFERENCE := $(or $(ECO_REFERENCE_NETLIST),$(ECO_REFERENCE))
endif
$(ECO_WORK)/verify.txt: $(ECO_LEVEL_DIR)/$(ECO_STAGE).odb $(ECO_REFERENCE) scripts/eco_verify.py scripts/eco_cones.py
	@test -f $(ECO_DIR)/1_edit_map.txt || : > $(ECO_DIR)/1_edit_map.txt
	$(call logged,$(ECO_DIR)/logs/verify.log,$(PYTHON) scripts/eco_verify.py $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	  --top $(ECO_LEVEL) --reference $(ECO_REFERENCE) --layout $(ECO_LEVEL_DIR)/$(ECO_STAGE).v \
	  --rename $(ECO_DIR)/1_edit_map.txt --ignore-port scan_out --work $(ECO_WORK)/verify --report $@)
	@cat $@

# TIMING AND FIGURES
# Setup and hold of every mode and corner on extracted wires, on the released layout and
# on the changed one, each in a session of its own.
$(ECO_WORK)/timing_released.txt: $(ECO_SEED) flow/eco/slack.tcl flow/eco/scenes.tcl $(KIT_RC)
	$(call logged,$(ECO_DIR)/logs/timing_released.log,$(ECO_RUN_ENV) ECO_TIMING_DB=$(ECO_WORK)/0_released.odb \
	  ECO_TIMING_REPORT=$@ $(PNR_RUN) flow/eco/slack.tcl)
$(ECO_WORK)/timing_eco.txt: $(ECO_LEVEL_DIR)/$(ECO_STAGE).odb flow/eco/slack.tcl flow/eco/scenes.tcl $(KIT_RC)
	$(call logged,$(ECO_DIR)/logs/timing_eco.log,$(ECO_RUN_ENV) ECO_TIMING_DB=$< ECO_TIMING_REPORT=$@ \
	  $(PNR_RUN) flow/eco/slack.tcl)

# A case that names ECO_PORTS, the ports whose paths it changes, gets their worst setup and
# hold at each grade.
ECO_PORT_REPORTS := $(if $(ECO_PORTS),$(foreach grade,$(GRADES),$(ECO_WORK)/ports_$(grade).txt))
$(ECO_WORK)/ports_%.txt: $(ECO_LEVEL_DIR)/$(ECO_STAGE).odb flow/eco/ports.tcl flow/eco/scenes.tcl $(KIT_RC)
	$(call logged,$(ECO_DIR)/logs/ports_$*.log,$(ECO_RUN_ENV) SPEED_GRADE=$* ECO_TIMING_DB=$< ECO_PORTS='$(ECO_PORTS)' \
	  ECO_PORT_REPORT=$@ $(PNR_RUN) flow/eco/ports.tcl)

$(ECO_DIR)/eco_report.txt: $(ECO_WORK)/mirror.txt $(ECO_WORK)/verify.txt $(ECO_WORK)/timing_released.txt \
    $(ECO_WORK)/timing_eco.txt $(ECO_PORT_REPORTS) scripts/eco_report.py
	$(PYTHON) scripts/eco_report.py --name $(ECO_NAME) --level $(ECO_LEVEL) --kind $(ECO_KIND) \
	  --released $(ECO_WORK)/0_released.def --final $(ECO_LEVEL_DIR)/$(ECO_STAGE).def --work $(ECO_DIR) \
	  --timing-before $(ECO_WORK)/timing_released.txt --timing-after $(ECO_WORK)/timing_eco.txt --out $@
	@$(foreach report,$(ECO_PORT_REPORTS),cat $(report) >> $@;)
endif
