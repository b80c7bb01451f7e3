# ECO SIGN-OFF
# Each test ECO is made afresh, signed off at both grades with an output folder for every
# run, the changed partition ahead of the top that carries it, and then takes the project
# checks that read a layout. Those run in the ECO's folder, which mirrors the build
# folder, against the ECO's own runs and the released runs of the level it leaves alone.
ECO_SIGNOFF_CASES ?= beam top hold diodes
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO_SIGNOFF_PARALLEL ?= 4
ECO_SIGNOFF_JOBS ?= 4
ECO_SIGNOFF_REPORT := $(SIGNOFF_OUT)/eco_signoff.txt
ECO_SIGNOFF_LOGS := $(SIGNOFF_OUT)/eco_logs

# Configurations of each case. They run side by side, ECO_SIGNOFF_PARALLEL at a time,
# and the late ones after the rest.
ECO_CONFIGS_beam := eco_beam eco_beam_125 eco_beam_top eco_beam_top_125
ECO_CONFIGS_top := eco_top eco_top_125
ECO_CONFIGS_hold := eco_hold eco_hold_125
ECO_CONFIGS_diodes := eco_diodes eco_diodes_125
# The top that carries the changed partition reads that partition's runs.
ECO_LATE_CONFIGS := eco_beam_top eco_beam_top_125
ECO_ALL_CONFIGS := $(foreach case,$(ECO_SIGNOFF_CASES),$(ECO_CONFIGS_$(case)))

# The runs that a case's layout checks read at 115 MHz, partition first; the 125 MHz
# runs carry the suffix _125.
ECO_RUNS_beam := eco_beam eco_beam_top
ECO_RUNS_top := evb_beam eco_top
ECO_RUNS_hold := eco_hold puppis_evb
ECO_RUNS_diodes := evb_beam eco_diodes

# $(call eco_run,NAME,GRADE): a run's folder at a grade
eco_run = $(SIGNOFF_OUT)/$(1)$(if $(filter 125,$(2)),_125)
# $(call eco_level_run,CASE,GRADE,INDEX): 1 for the partition, 2 for the top
eco_level_run = $(call eco_run,$(word $(3),$(ECO_RUNS_$(1))),$(2))

# RELEASED RUNS
# The level that an ECO leaves alone is judged on its released runs. They are made here
# only where they are missing, the partition's ahead of the top's.
ECO_RELEASED_RUNS := $(sort $(foreach case,$(ECO_SIGNOFF_CASES),$(filter-out eco_%,$(ECO_RUNS_$(case)))))
ECO_RELEASED_REPORTS := $(foreach name,$(ECO_RELEASED_RUNS),$(foreach grade,$(GRADES),$(call eco_run,$(name),$(grade))/report.json))
$(foreach name,evb_beam puppis_evb,$(foreach grade,$(GRADES),$(call eco_run,$(name),$(grade))/report.json)): \
    $(SIGNOFF_OUT)/%/report.json:
	signoff run signoff/$*.toml -j $(JOBS) $(ECO_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*
$(SIGNOFF_OUT)/puppis_evb/report.json: | $(SIGNOFF_OUT)/evb_beam/report.json
$(SIGNOFF_OUT)/puppis_evb_125/report.json: | $(SIGNOFF_OUT)/evb_beam_125/report.json

# LAYOUT CHECKS
# Flat timing, the skew at the port registers, the added IR drop and the power figures at
# both grades, and the partition's boundary budgets at 125 MHz. The flat sessions read the
# netlists and wires that the runs exported.
ECO_LEVEL_CHECKS := check-flat-timing check-port-skew check-ir-levels check-power
# $(call eco_check_make,CASE,GRADE)
eco_check_make = $(MAKE) --no-print-directory BUILD=$(BUILD)/eco/$(1) $(FINAL_STAGES) GRADE=$(2) \
  FLAT_STAGE=final FLAT_BEAM_STAGE=6_final \
  FLAT_BEAM_SPEF_DIR=$(call eco_level_run,$(1),$(2),1)/parasitics FLAT_TOP_SPEF_DIR=$(call eco_level_run,$(1),$(2),2)/parasitics \
  LEVELS_BEAM_RUN=$(call eco_level_run,$(1),$(2),1) LEVELS_TOP_RUN=$(call eco_level_run,$(1),$(2),2)

# A sign-off run passes on its verdict line alone, as SIGNOFF OPEN and PARTIAL exit with 0
# too. Every other step passes on its exit status.
# $(call eco_verdict,NAME,GRADE,LOG): after a command, logs its verdict
eco_verdict = > $(3) 2>&1; if [ $$? -eq 0 ]; then verdict=PASS; else verdict=FAIL; tail -15 $(3); fi; \
  printf '%-24s %-5s %-7s %s\n' $(1) $(2) $$verdict $(3) | tee -a $(ECO_SIGNOFF_REPORT)

# The design files of the test ECOs name their patched sources under build/, which no -D
# can move, so with BUILD elsewhere the runs would read another folder's benches.
.PHONY: eco-signoff eco-signoff-build eco-hold-case-bad
eco-signoff-build:
	@test "$$(realpath -m $(BUILD))" = "$$(realpath -m build)" || \
	  { echo "the test ECOs' design files read their sources under build/, not $(BUILD)"; exit 1; }

eco-signoff: eco-signoff-build $(ECO_RELEASED_REPORTS)
	@mkdir -p $(ECO_SIGNOFF_LOGS)
	@printf '%-24s %-5s %-7s %s\n' step grade verdict log > $(ECO_SIGNOFF_REPORT)
	@for case in $(ECO_SIGNOFF_CASES); do \
	  $(MAKE) --no-print-directory eco ECO_CASE=tests/cases/eco_$$case \
	    $(call eco_verdict,$$case:eco,both,$(ECO_SIGNOFF_LOGS)/$${case}_eco.log); done
	@for wave in "$(filter-out $(ECO_LATE_CONFIGS),$(ECO_ALL_CONFIGS))" "$(filter $(ECO_LATE_CONFIGS),$(ECO_ALL_CONFIGS))"; do \
	  printf '%s\n' $$wave | xargs -r -P $(ECO_SIGNOFF_PARALLEL) -I {} sh -c 'log=$(ECO_SIGNOFF_LOGS)/{}.log; \
	    signoff run signoff/{}.toml -j $(ECO_SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) -D build=$(BUILD) --out $(SIGNOFF_OUT)/{} \
	      > $$log 2>&1; if tail -1 $$log | grep -q "^SIGNOFF PASS"; then verdict=PASS; else verdict=FAIL; fi; \
	    tail -1 $$log; printf "%-24s %-5s %-7s %s\n" {} both $$verdict $$log >> $(ECO_SIGNOFF_REPORT)'; done
	@$(foreach case,$(ECO_SIGNOFF_CASES),$(foreach grade,$(GRADES),for check in $(ECO_LEVEL_CHECKS) \
	  $(if $(filter 125,$(grade)),boundary-budgets); do \
	  $(call eco_check_make,$(case),$(grade)) $$check \
	    $(call eco_verdict,$(case):$$check,$(grade),$(ECO_SIGNOFF_LOGS)/$(case)_$${check}_$(grade).log); done;))
	@echo; cat $(ECO_SIGNOFF_REPORT)
	@! grep -q ' FAIL ' $(ECO_SIGNOFF_REPORT)

# The timing ECO must stop, naming the endpoint, when more endpoints fail than the spare
# delay cells and buffers in reach can repair.
ECO_HOLD_BAD_SDC := tests/cases/eco_hold/hold_margin_every_bit.sdc
ECO_HOLD_BAD_DIR := $(BUILD)/eco/hold_bad
eco-hold-case-bad: $(ECO_HOLD_BAD_SDC) flow/eco/timing.tcl
	@rm -rf $(ECO_HOLD_BAD_DIR)
	@mkdir -p $(ECO_HOLD_BAD_DIR)/reports
	@if $(BEAM_LATE_ENV) MODE_SDC_FILES="$(foreach mode,$(MODES),constraints/evb_beam_$(mode).sdc)" ECO_NAME=hold_bad \
	    RESULTS_DIR=$(ECO_HOLD_BAD_DIR) REPORTS_DIR=$(ECO_HOLD_BAD_DIR)/reports ECO_START_DB=$(BEAM_DIR)/6_final.odb \
	    ECO_SDC=$(ECO_HOLD_BAD_SDC) $(PNR_RUN) flow/eco/timing.tcl > $(ECO_HOLD_BAD_DIR)/1_edit.log 2>&1; then \
	  echo "the timing ECO passed $(ECO_HOLD_BAD_SDC)"; exit 1; \
	elif grep -q 'no free spare delay cell or buffer within [0-9]* um of ' $(ECO_HOLD_BAD_DIR)/1_edit.log; then \
	  grep -o 'no free spare delay cell.*' $(ECO_HOLD_BAD_DIR)/1_edit.log; \
	  echo "the timing ECO failed on $(ECO_HOLD_BAD_SDC), as it must"; \
	else tail -20 $(ECO_HOLD_BAD_DIR)/1_edit.log; echo "the timing ECO did not fail on $(ECO_HOLD_BAD_SDC) for want of spares"; exit 1; fi
