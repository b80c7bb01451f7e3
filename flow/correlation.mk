# RC CORRELATION
# The flow's own slack against sign-off's on the same layout and endpoint, for each level
# and grade: sign-off's run is timed again as it timed the layout, and must give the run's
# worst setup and hold; the flow times the same endpoints on its databases of placement,
# clock tree, global route and detailed route, each with the RC of that stage. At
# detailed route the 100 worst setup and hold endpoints must lie within 1% of the period.
# CORRELATION_RC=platform times with release 1.3.1's RC, for the before-and-after table.
CORRELATION_DIR ?= $(BUILD)/correlation
CORRELATION_RC ?= kit
CORRELATION_SIGNOFF ?= $(SIGNOFF_OUT)
CORRELATION_LAYOUTS ?= $(BUILD)
CORRELATION_MOVES ?=
CORRELATION_RUNS := evb_beam evb_beam_125 puppis_evb puppis_evb_125
CORRELATION_STA = $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit
CORRELATE = $(PYTHON) scripts/correlation/correlate.py

correlation_grade = $(if $(filter %_125,$(1)),125,115)
correlation_level = $(patsubst %_125,%,$(1))
correlation_final = $(if $(filter evb_beam,$(1)),6_final,final)
correlation_libs = $(call corner_libs,$(1)_1p$(2),$(1)_1p$(3),$(SRAM_SP) $(if $(filter puppis_evb,$(4)),$(SRAM_DP))) \
  $(if $(filter puppis_evb,$(4)),$(CORRELATION_LAYOUTS)/evb_beam/views/evb_beam_$(1).lib)

.PHONY: correlation correlation-case $(foreach run,$(CORRELATION_RUNS),correlation-$(run))
correlation: $(foreach run,$(CORRELATION_RUNS),correlation-$(run))
	@cat $(foreach run,$(CORRELATION_RUNS),$(CORRELATION_DIR)/$(CORRELATION_RC)/$(run)/table.txt)

# $(call correlation_rule,RUN)
define correlation_rule
correlation-$(1): scripts/correlation/correlate.py scripts/correlation/signoff_slack.tcl scripts/correlation/flow_slack.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/$(call correlation_level,$(1))_func.sdc \
	  SLOW_LIB_FILES="$(call correlation_libs,slow,08V_125C,08V_125C,$(call correlation_level,$(1)))" \
	  FAST_LIB_FILES="$(call correlation_libs,fast,32V_m40C,32V_m55C,$(call correlation_level,$(1)))" \
	  $(CORRELATE) run --label "$(call correlation_level,$(1)) at $(call correlation_grade,$(1)) MHz, $(CORRELATION_RC) RC" \
	  --signoff-run $(CORRELATION_SIGNOFF)/$(1) $(foreach move,$(CORRELATION_MOVES),--move $(move)) \
	  --sta "$(CORRELATION_STA)" --pnr "$(PNR_RUN)" --grade $(call correlation_grade,$(1)) --rc $(CORRELATION_RC) \
	  $(foreach stage,3_place 4_cts 5_1_grt,--stage $(stage)=$(CORRELATION_LAYOUTS)/$(call correlation_level,$(1))/$(stage).odb) \
	  --stage detailed_route=$(CORRELATION_LAYOUTS)/$(call correlation_level,$(1))/$(call correlation_final,$(call correlation_level,$(1))).odb \
	  --out $(CORRELATION_DIR)/$(CORRELATION_RC)/$(1)
endef
$(foreach run,$(CORRELATION_RUNS),$(eval $(call correlation_rule,$(run))))

# The comparison must pass on sign-off's own slack of the partition's worst endpoints, and
# fail, naming it, when one endpoint at detailed route is moved by 0.1 ns.
CORRELATION_CASE := tests/cases/correlation_signoff.tsv
CORRELATION_MOVED := tests/cases/correlation_route_moved.tsv
CORRELATION_MOVED_END := u_regs.cfg_rdata[0]$$_DFF_PN0_/D
correlation-case: scripts/correlation/correlate.py $(CORRELATION_CASE) $(CORRELATION_MOVED)
	@mkdir -p $(CORRELATION_DIR)/case
	$(CORRELATE) compare --label "sign-off against itself" --period 8.7 --signoff $(CORRELATION_CASE) \
	  --stage detailed_route=$(CORRELATION_CASE) --out $(CORRELATION_DIR)/case/same
	@$(CORRELATE) compare --label "one endpoint moved" --period 8.7 --signoff $(CORRELATION_CASE) \
	  --stage detailed_route=$(CORRELATION_MOVED) --out $(CORRELATION_DIR)/case/moved > $(CORRELATION_DIR)/case/moved.txt; \
	status=$$?; cat $(CORRELATION_DIR)/case/moved.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: 1 endpoints at detailed route' $(CORRELATION_DIR)/case/moved.txt && \
	  grep -qF 'setup $(CORRELATION_MOVED_END): flow' $(CORRELATION_DIR)/case/moved.txt; then \
	  echo "the comparison failed on $(CORRELATION_MOVED), naming the moved endpoint, as it must"; \
	else echo "the comparison did not fail on $(CORRELATION_MOVED) as it must"; exit 1; fi

# KIT RC VALUES
# Per-layer RC of the flow's estimates, fitted to sign-off's extraction of both levels'
# routed layouts at the slow and fast corners (run make kit-rc-values after a release's
# sign-off, and commit the values with the fit's report in the run record).
KIT_RC_SOURCE ?= release 1.3.1
kit_rc_layout = --layout "$(1) of $(KIT_RC_SOURCE) (sign-off run $(1))" $(CORRELATION_SIGNOFF)/$(1)/layout/final.def \
  $(CORRELATION_SIGNOFF)/$(1)/parasitics/slow_1p08V_125C.spef $(CORRELATION_SIGNOFF)/$(1)/parasitics/fast_1p32V_m40C.spef
.PHONY: kit-rc-values
kit-rc-values: scripts/fit_layer_rc.py
	@mkdir -p $(CORRELATION_DIR)
	$(PYTHON) scripts/fit_layer_rc.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  $(call kit_rc_layout,evb_beam) $(call kit_rc_layout,puppis_evb) --command "make kit-rc-values" \
	  --tcl flow/common/kit_rc_values.tcl --report $(CORRELATION_DIR)/kit_rc_fit.txt
