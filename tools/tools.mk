# COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy sim
EQUIV ?= eqcheck
THREADS ?= 8
empty :=
space := $(empty) $(empty)
comma := ,

# synthesis: $(SYNTH_RUN) TOP OUT_DIR SDC_DIR FILES.. [-blackbox MODULE]
SYNTH_RUN = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# layout script: $(PNR_RUN) SCRIPT
PNR_RUN = $(PNR) -no_splash -threads $(THREADS) -exit

# EQUIVALENCE
# $(call EQUIV_RUN,TOP,NETLIST,WORK_DIR,STAGES_DIR,LIBERTY,RTL_FILES,STITCHED)
# For a netlist with its scan chains stitched (STITCHED not empty), the reference is
# written from the RTL without scan_out, and the netlist's copy loses that port too,
# because the RTL ties the chain outputs low. The check runs in the real folder with its
# inputs one level below, as the checker refuses linked paths.
# control_rule is off: busy resets to 1, so it is stored inverted in a flop with a clear
# pin (the library has no flop with a set pin alone) and reaches its port through an
# inverter, for which the rule finds no partner in the reference. Glitches on clocks and
# resets are then not looked for.
DROP_SCAN_OUT = sed -e '/^module /,/);/{/^ *scan_out,$$/d;}' \
  -e 's/^ output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/ wire \1scan_out;/'
define EQUIV_RUN
	@rm -rf $(3)
	@mkdir -p $(3)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) $(if $(7),--remove-port scan_out) \
	  --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(6)
	@$(if $(7),$(DROP_SCAN_OUT),cat) $(2) > $(3)/in/net.v
	@cp -r $(4) $(3)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; } > $(3)/job.yaml
	cd "$$(realpath $(3))" && $(EQUIV) --config job.yaml
endef

# gate-level netlist simulation without timing: $(call NETLIST_SIM,FILE_LIST,TOP,THREADS) +PLUSARGS..
NETLIST_SIM = $(SIM) -f $(1) --top $(2) --seed 1 --threads $(3) -nospecify

# RTL simulation, four-state: $(call RTL_SIM,FILE_LIST,TOP,THREADS) +PLUSARGS..
RTL_SIM = $(SIM) -f $(1) --top $(2) --seed 1 --threads $(3)
