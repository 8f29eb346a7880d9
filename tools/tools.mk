# synthesis, layout, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM_DIR

# command lines
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
TOOL_VERSIONS = $(shell $(SYNTH) --version | head -1; $(PNR) -version | head -1)

# equivalence of a flow netlist to the RTL: $(call equivalence,LEVEL,NETLIST)
# The checker runs in the real folder with its inputs one folder below, since it refuses links and inputs
# in its working folder. Scan outputs are taken off both sides and the scan enable is held at 0. The top
# has two clocks, so there glitches and crossings are left to other checks (control_rule off). The clock tree
# copies a clock gate whose registers spread far, so registers may take a copy of their gate, and the copies
# only match from a reset, which both sides take for four cycles.
EQUIVALENCE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)
EQUIVALENCE_BOXES_maduraite_fe := --blackbox fe_slice
EQUIVALENCE_CLOCKS_fe_slice := [clk]
EQUIVALENCE_CLOCKS_maduraite_fe := [clk, pclk]
EQUIVALENCE_RESET_fe_slice := {rst_n: 0}
EQUIVALENCE_RESET_maduraite_fe := {rst_n: 0, presetn: 0}
EQUIVALENCE_CONTROL_fe_slice := on
EQUIVALENCE_CONTROL_maduraite_fe := off
define equivalence
	rm -rf $(BUILD_DIR)/$(1)/equivalence
	mkdir -p $(BUILD_DIR)/$(1)/equivalence/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) $(EQUIVALENCE_BOXES_$(1)) \
	  --remove-port scan_out --findings $(BUILD_DIR)/$(1)/equivalence/in/ref.findings \
	  -o $(BUILD_DIR)/$(1)/equivalence/in/ref.v $(RTL_$(1))
	$(PYTHON_EXE) flow/remove_port.py scan_out $(2) $(BUILD_DIR)/$(1)/equivalence/in/net.v
	cp -r $(BUILD_DIR)/$(1)/stages $(BUILD_DIR)/$(1)/equivalence/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(realpath $(EQUIVALENCE_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(EQUIVALENCE_CLOCKS_$(1))" \
	  "constants: {scan_en: 0}" \
	  "control_rule: $(EQUIVALENCE_CONTROL_$(1))" \
	  "cloned_gates: allow" \
	  "reset: $(EQUIVALENCE_RESET_$(1))" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  "budget_wall_s: 3000" \
	  > $(BUILD_DIR)/$(1)/equivalence/job.yaml
	cd $(realpath $(BUILD_DIR))/$(1)/equivalence && $(EQUIVALENCE) --config job.yaml
endef
comma := ,

# simulation of a file list, for the scan and reset checks
# $(call simulate,FILE_LIST,TOP)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --threads 4 -notimingchecks
