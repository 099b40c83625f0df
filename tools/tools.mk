# Tool commands for the flow: synthesis (gatesyn), layout (laypnr),
# equivalence (eqcheck), simulation (poppy), pictures (openroad), GDS merge
# (klayout)

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
EQCHECK  ?= eqcheck
POPPY    ?= poppy
OPENROAD ?= openroad
KLAYOUT  ?= klayout

SIGNOFF_SDC_DIR ?= /opt/signoff

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# synthesis
SYNTH_EFFORT   ?= medium
SYNTH_DONT_USE ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp \
                  sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*

define run_synth
	DESIGN=$(DESIGN) SYNTH_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	MACRO_MASTERS="$(MACRO_MASTERS)" RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
endef

# Layout stages. The log is refused where a constraint named nothing or a
# stage left a warning that the flow treats as an error.
PNR_ERROR_CODES ?= STA-03[4-6][0-9]|STA-047[0-9]

define run_pnr
	rm -f $(2)/$(DESIGN).odb
	$(LAYPNR) -no_init -no_splash -exit -threads $(THREADS) -log $(2)/$(notdir $(basename $(1))).log $(1) \
	  > /dev/null 2>&1 || { tail -40 $(2)/$(notdir $(basename $(1))).log; exit 1; }
	! grep -E '\[WARNING ($(PNR_ERROR_CODES))\]' $(2)/$(notdir $(basename $(1))).log
endef

# A script on the finished layout that writes no database; arguments:
# script, log
define run_layout_script
	$(LAYPNR) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) \
	  > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
	! grep -E '\[WARNING ($(PNR_ERROR_CODES))\]' $(2)
endef

# pictures and checks on DEF
define run_openroad
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) \
	  > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
endef

# GDS merge from a DEF, its view list and the output name
define run_gds_merge
	rm -f $(3)
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(1) -rd manifest=$(2) -rd gds_file=$(3) \
	  > $(dir $(3))gds_merge.log 2>&1 || { tail -20 $(dir $(3))gds_merge.log; exit 1; }
	tail -1 $(dir $(3))gds_merge.log
endef

# Equivalence of the placed netlist with the RTL, in two proofs: the
# synthesized netlist against the RTL with the synthesis hints, then the
# placed netlist against the synthesized one register by register with
# scan_en held low. The checker refuses inputs behind a symbolic link or in
# its own folder, so it runs in the real build folder with its inputs one
# level down. Scan outputs are taken off every design. The RTL reads some
# arrays past their end, which the reference gives as x, so an x of the RTL
# may take any value. Arguments: the proof's folder and, where it is not the
# placed one, the layout's netlist.
EQUIV_WALL ?= 1800

drop_scan_out = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
  head, tail = text.split(");", 1); name, ports = head.split("(", 1); \
  ports = ",".join(p for p in ports.split(",") if p.strip() != "scan_out"); \
  tail = re.sub(r"\boutput \[7:0\] scan_out;", "wire [7:0] scan_out;", tail, count=1); \
  sys.stdout.write(name + "(" + ports + ");" + tail)'

equiv_libs = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]

define equiv_common
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: $(equiv_libs)"; \
	  echo "clock: ['clk_core', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'";
endef

define run_equiv
	rm -rf $(1) && mkdir -p $(1)/rtl/in $(1)/layout/in
	$(GATESYN) ref --top $(DESIGN) --ignore-assertions --remove-port scan_out \
	  --findings $(1)/rtl/in/findings.txt $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  -o $(1)/rtl/in/ref.v $(RTL_FILES) > $(1)/rtl/ref.log 2>&1 \
	  || { tail -20 $(1)/rtl/ref.log; exit 1; }
	$(drop_scan_out) $(BUILD)/synth/$(DESIGN).v > $(1)/rtl/in/net.v
	$(drop_scan_out) $(BUILD)/synth/$(DESIGN).v > $(1)/layout/in/synth.v
	$(drop_scan_out) $(or $(2),$(BUILD)/place/$(DESIGN).v) > $(1)/layout/in/net.v
	! grep -q 'output \[7:0\] scan_out' $(1)/rtl/in/net.v $(1)/layout/in/synth.v $(1)/layout/in/net.v
	cp -r $(BUILD)/synth/hints $(1)/rtl/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "reset: {rst_core_n: 0, presetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "clock_gates: as_enables"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/hints']"; \
	  $(equiv_common) } > $(1)/rtl/job.yaml
	{ echo "input_paths: ['in/synth.v', 'in/net.v']"; \
	  echo "mode: strict"; \
	  echo "constants: {scan_en: 0}"; \
	  $(equiv_common) } > $(1)/layout/job.yaml
	cd $$(realpath $(1)/rtl) && $(EQCHECK) --config job.yaml > run.out 2>&1 \
	  || { grep -v 'search is at work' run.out | tail -20; exit 1; }
	tail -1 $(1)/rtl/run.out
	cd $$(realpath $(1)/layout) && $(EQCHECK) --config job.yaml > run.out 2>&1 \
	  || { grep -v 'search is at work' run.out | tail -20; exit 1; }
	tail -1 $(1)/layout/run.out
endef

# four-state reset check in the simulator; arguments: source root, output folder
FOURSTATE_RESET ?= tools/fourstate_reset.sh
SCAN_FLUSH      ?= tools/scan_flush.sh
IDLE_POWER      ?= tools/idle_power.sh

# Unit testbench in the simulator; arguments: top, file list, plusargs,
# output folder. The run fails on a non-zero exit, on the wall-clock limit
# (exit 124) or when the log has no pass line, because a testbench that
# stops early can still exit 0.
UNIT_THREADS ?= 4
UNIT_SEED    ?= 1
UNIT_WALL    ?= 300

define run_unit
	@mkdir -p $(4)
	timeout $(UNIT_WALL) $(POPPY) sim -f $(2) --top $(1) --threads $(UNIT_THREADS) --seed $(UNIT_SEED) $(3) \
	  > $(4)/$(1).log 2>&1 || { status=$$?; tail -20 $(4)/$(1).log; echo "$(1) FAILED (exit $$status), log in $(4)/$(1).log"; exit 1; }
	@grep -E '^(TEST )?PASS\b' $(4)/$(1).log \
	  || { tail -20 $(4)/$(1).log; echo "$(1) FAILED: no pass line, log in $(4)/$(1).log"; exit 1; }
endef
