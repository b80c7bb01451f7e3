DOCS_DIR := $(BUILD)/docs
DOCS_THREADS := 4
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
SRAM_CELLS := RM_IHPSG13_*_bm_bist

.PHONY: cell-count cell-count-case repair-breakdown repair-breakdown-case reset-tree-report clock-tree-report doc-image

# CELL COUNT
cell-count: $(BEAM_DIR)/final.def $(TOP_DIR)/final.def scripts/cell_classes.py
	@mkdir -p $(DOCS_DIR)
	$(PYTHON) scripts/cell_classes.py $(BEAM_DIR)/final.def $(TOP_DIR)/final.def --out $(DOCS_DIR)/cell_classes.txt

# The count must stop on a master or a name that no class takes.
cell-count-case: scripts/cell_classes.py tests/cases/cell_classes_unknown.def
	@mkdir -p $(DOCS_DIR)
	@$(PYTHON) scripts/cell_classes.py tests/cases/cell_classes_unknown.def > $(DOCS_DIR)/cell_classes_unknown.txt 2>&1; \
	status=$$?; cat $(DOCS_DIR)/cell_classes_unknown.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: .*: 3 instances fall in no single class' $(DOCS_DIR)/cell_classes_unknown.txt; then \
	  echo "the count failed on tests/cases/cell_classes_unknown.def, as it must"; \
	else echo "the count did not fail on tests/cases/cell_classes_unknown.def"; exit 1; fi

# REPAIR BREAKDOWN
# Each level's repair cells and diodes by the step that added them and by region, from
# the lists that the layout scripts write into the reports folder.
repair-breakdown: $(BEAM_DIR)/final.def $(TOP_DIR)/final.def scripts/repair_breakdown.py scripts/cell_classes.py
	@mkdir -p $(DOCS_DIR)
	$(PYTHON) scripts/repair_breakdown.py $(BEAM_DIR)/final.def --lists $(BEAM_DIR)/reports \
	  $(foreach lef,$(BEAM_LEFS),--lef $(lef)) --out $(DOCS_DIR)/repair_breakdown_evb_beam.txt
	$(PYTHON) scripts/repair_breakdown.py $(TOP_DIR)/final.def --lists $(TOP_DIR)/reports \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) --out $(DOCS_DIR)/repair_breakdown_puppis_evb.txt

# The breakdown must stop on a repair cell that no list accounts for.
repair-breakdown-case: scripts/repair_breakdown.py tests/cases/repair_unlisted.def tests/cases/repair_unlisted.lef
	@mkdir -p $(DOCS_DIR)
	@$(PYTHON) scripts/repair_breakdown.py tests/cases/repair_unlisted.def --lists tests/cases/repair_unlisted \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef tests/cases/repair_unlisted.lef \
	  > $(DOCS_DIR)/repair_unlisted.txt 2>&1; \
	status=$$?; cat $(DOCS_DIR)/repair_unlisted.txt; \
	if [ $$status -eq 1 ] && grep -q '^  rebuffer9 (sg13g2_buf_2, repair): no list accounts for it' $(DOCS_DIR)/repair_unlisted.txt; then \
	  echo "the breakdown failed on tests/cases/repair_unlisted.def, as it must"; \
	else echo "the breakdown did not fail on tests/cases/repair_unlisted.def"; exit 1; fi

# RESET TREES
# Loads, levels, buffers, insertion delay and recovery and removal slack of each planned
# reset tree in the final layouts, at the grade that the flow closes.
RESET_REPORT_evb_beam := $(BEAM_ENV) ODB_FILE=$(BEAM_DIR)/6_final.odb RESET_DRIVERS=u_reset_buffer/X
RESET_REPORT_puppis_evb := $(TOP_ENV) ODB_FILE=$(TOP_DIR)/final.odb \
  RESET_DRIVERS="u_core_reset_sync.u_bypass/X u_axil_reset_sync.u_bypass/X"
reset-tree-report: $(BEAM_DIR)/6_final.odb $(TOP_DIR)/final.odb scripts/reset_tree_report.tcl flow/common/reset_tree.tcl tools/router.tcl $(KIT_RC)
	@mkdir -p $(DOCS_DIR)
	$(call logged,$(DOCS_DIR)/reset_tree_evb_beam.log,$(RESET_REPORT_evb_beam) REPORT_FILE=$(DOCS_DIR)/reset_tree_evb_beam.txt \
	  $(PNR_RUN) scripts/reset_tree_report.tcl)
	$(call logged,$(DOCS_DIR)/reset_tree_puppis_evb.log,$(RESET_REPORT_puppis_evb) REPORT_FILE=$(DOCS_DIR)/reset_tree_puppis_evb.txt \
	  $(PNR_RUN) scripts/reset_tree_report.tcl)
	@cat $(DOCS_DIR)/reset_tree_evb_beam.txt $(DOCS_DIR)/reset_tree_puppis_evb.txt

# CLOCK TREES
# Sinks, insertion delay and skew of each tree in the final layouts, by root: the
# partition's clock pin, and at the top each root gate and clock mux. Spare flops and
# spare clock gates are counted apart and included in the figures.
CLOCK_REPORT_evb_beam := $(BEAM_ENV) ODB_FILE=$(BEAM_DIR)/6_final.odb CLOCK_PORTS=clk CLOCK_ROOTS=
CLOCK_REPORT_puppis_evb := $(TOP_ENV) ODB_FILE=$(TOP_DIR)/final.odb CLOCK_PORTS= \
  CLOCK_ROOTS="u_gate_merge.* u_gate_coinc.* u_gate_hist.* u_gate_format.* u_core_clock_mux.* u_axil_clock_mux.*"
clock-tree-report: $(BEAM_DIR)/6_final.odb $(TOP_DIR)/final.odb scripts/clock_tree_report.tcl $(KIT_RC)
	@mkdir -p $(DOCS_DIR)
	$(call logged,$(DOCS_DIR)/clock_tree_evb_beam.log,$(CLOCK_REPORT_evb_beam) REPORT_FILE=$(DOCS_DIR)/clock_tree_evb_beam.txt \
	  $(PNR_RUN) scripts/clock_tree_report.tcl)
	$(call logged,$(DOCS_DIR)/clock_tree_puppis_evb.log,$(CLOCK_REPORT_puppis_evb) REPORT_FILE=$(DOCS_DIR)/clock_tree_puppis_evb.txt \
	  $(PNR_RUN) scripts/clock_tree_report.tcl)
	@cat $(DOCS_DIR)/clock_tree_evb_beam.txt $(DOCS_DIR)/clock_tree_puppis_evb.txt

# PICTURES
# The README shows the routed top and the plan the routed partition, each 800 pixels
# wide and drawn from its GDS.
LAYOUT_IMAGE = $(PYTHON) scripts/layout_image.py --lyp $(KIT_LAYERS) --width 800 --threads $(DOCS_THREADS) \
  --outline '$(SRAM_CELLS)'

doc-image: $(BEAM_DIR)/final.gds $(TOP_DIR)/final.gds scripts/layout_image.py
	@mkdir -p doc/images
	$(call logged,$(DOCS_DIR)/puppis_evb_routed.log,$(LAYOUT_IMAGE) --outline evb_beam \
	  --out doc/images/puppis_evb_routed.png $(TOP_DIR)/final.gds)
	$(call logged,$(DOCS_DIR)/evb_beam_routed.log,$(LAYOUT_IMAGE) --out doc/images/evb_beam_routed.png $(BEAM_DIR)/final.gds)
	@cat $(DOCS_DIR)/puppis_evb_routed.log $(DOCS_DIR)/evb_beam_routed.log
