# BASE RECORD
# A metal-only change is made on a rebuild of the released layouts. The records in
# eco/base hold the figures of the released layouts of both levels, so that a rebuild
# that differs from them, even by one cell, stops before a change is made on it.
BASE_LEVELS := evb_beam puppis_evb
BASE_RECORD_DIR := eco/base
BASE_REPORT_DIR := $(BUILD)/base
BASE_LAYOUTS := $(foreach level,$(BASE_LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.def)
BASE_JOBS ?= 8
LAYOUT_RECORD = $(PYTHON) scripts/layout_record.py
LAYER_NAMES := $(PLATFORM_DIR)/sg13g2.lyp

.PHONY: base-record check-base check-base-case layer-changes

# Made once, on the release build. The layouts are read as they stand, never rebuilt.
base-record: scripts/layout_record.py
	$(call require_files,$(BASE_LAYOUTS))
	@mkdir -p $(BASE_RECORD_DIR)
	@for level in $(BASE_LEVELS); do \
	  $(LAYOUT_RECORD) record --top $$level --gds $(BUILD)/$$level/final.gds --def $(BUILD)/$$level/final.def \
	    --build $(BUILD) --layer-names $(LAYER_NAMES) --jobs $(BASE_JOBS) --out $(BASE_RECORD_DIR)/$$level.txt || exit 1; \
	done

check-base: $(BASE_LAYOUTS) scripts/layout_record.py $(foreach level,$(BASE_LEVELS),$(BASE_RECORD_DIR)/$(level).txt)
	@mkdir -p $(BASE_REPORT_DIR)
	@status=0; for level in $(BASE_LEVELS); do \
	  $(LAYOUT_RECORD) compare --top $$level --gds $(BUILD)/$$level/final.gds --def $(BUILD)/$$level/final.def \
	    --record $(BASE_RECORD_DIR)/$$level.txt --layer-names $(LAYER_NAMES) --jobs $(BASE_JOBS) \
	    > $(BASE_REPORT_DIR)/$$level.txt 2>&1 || status=1; \
	  cat $(BASE_REPORT_DIR)/$$level.txt; \
	done; exit $$status

# The comparison must fail on the partition with one cell a placement site off, in both
# its DEF and its GDS, and name that cell.
BASE_CASE_DIR := $(BASE_REPORT_DIR)/moved_cell
BASE_CASE_CELL := u_transit.u_stage_gate.u_cell
check-base-case: $(BUILD)/evb_beam/final.gds $(BUILD)/evb_beam/final.def scripts/layout_record.py \
    tests/cases/base_moved_cell.py $(BASE_RECORD_DIR)/evb_beam.txt
	@mkdir -p $(BASE_CASE_DIR)
	@$(PYTHON) tests/cases/base_moved_cell.py --instance $(BASE_CASE_CELL) \
	  --def $(BUILD)/evb_beam/final.def $(BASE_CASE_DIR)/final.def --gds $(BUILD)/evb_beam/final.gds $(BASE_CASE_DIR)/final.gds
	@$(LAYOUT_RECORD) compare --top evb_beam --gds $(BASE_CASE_DIR)/final.gds --def $(BASE_CASE_DIR)/final.def \
	  --record $(BASE_RECORD_DIR)/evb_beam.txt --layer-names $(LAYER_NAMES) --jobs $(BASE_JOBS) \
	  > $(BASE_CASE_DIR)/report.txt 2>&1; status=$$?; cat $(BASE_CASE_DIR)/report.txt; \
	if [ $$status -eq 1 ] && grep -q '^  moved $(BASE_CASE_CELL): ' $(BASE_CASE_DIR)/report.txt && \
	  grep -q '^layer 1/0 .*digest differs' $(BASE_CASE_DIR)/report.txt; then \
	  echo "the comparison failed on the moved cell $(BASE_CASE_CELL), in the DEF and the GDS, as it must"; \
	else echo "the comparison did not fail on the moved cell $(BASE_CASE_CELL) in both the DEF and the GDS"; exit 1; fi

# Layers that a metal-only change touched, for the mask order.
# make layer-changes CHANGED_GDS=build/eco/NAME/puppis_evb/final.gds
BASE_GDS ?= $(BUILD)/puppis_evb/final.gds
CHANGED_GDS ?=
LAYER_REPORT ?= $(BASE_REPORT_DIR)/layer_changes.txt
layer-changes: scripts/layout_record.py
	$(if $(CHANGED_GDS),,$(error give the changed layout as CHANGED_GDS=FILE))
	$(call require_files,$(BASE_GDS) $(CHANGED_GDS))
	@mkdir -p $(dir $(LAYER_REPORT))
	@$(LAYOUT_RECORD) layers --base $(BASE_GDS) --changed $(CHANGED_GDS) --layer-names $(LAYER_NAMES) \
	  --jobs $(BASE_JOBS) --out $(LAYER_REPORT) > /dev/null
	@cat $(LAYER_REPORT)
