DOCS_DIR := $(BUILD)/docs
DOCS_THREADS := 4
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
SRAM_CELLS := RM_IHPSG13_*_bm_bist

.PHONY: cell-count cell-count-case doc-image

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
