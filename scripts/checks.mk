# kit views
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# The platform's technology LEF is read, since the router's DEF names its generated via rules.
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(KIT_SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(KIT_SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
# Timing views as the flow and sign-off read them: the platform's, which differ from the PDK's own
# release of the cell library.
KIT_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(KIT_SRAMS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
KIT_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(KIT_SRAMS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
CORNER_NAME_slow := slow_1p08V_125C
CORNER_NAME_fast := fast_1p32V_m40C

# levels and make functions
BUILD_DIR ?= build
CHECKS_OUT := $(BUILD_DIR)/checks
CHECK_TIMEOUT ?= 3600
LEVELS := fe_slice maduraite_fe
MODES := func shift mbist
each_target = @status=0; for target in $(1); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status
need_tool = @$(if $(value $(1)),true,echo "tools/tools.mk defines no $(1)"; exit 1)
DESIGN_SUFFIX ?=
design_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1)$(DESIGN_SUFFIX).json)

# products of the flow and of a whole sign-off run
SYNTH_NETLIST_fe_slice ?= $(BUILD_DIR)/fe_slice/synth.v
SYNTH_NETLIST_maduraite_fe ?= $(BUILD_DIR)/maduraite_fe/synth.v
FLOORPLAN_DEF_fe_slice ?= $(BUILD_DIR)/fe_slice/2_scan.def
FLOORPLAN_DEF_maduraite_fe ?= $(BUILD_DIR)/maduraite_fe/2_scan.def
PLACED_DEF_fe_slice ?= $(BUILD_DIR)/fe_slice/4_place.def
PLACED_DEF_maduraite_fe ?= $(BUILD_DIR)/maduraite_fe/4_place.def
ROUTED_DEF_fe_slice ?= $(BUILD_DIR)/fe_slice/final.def
ROUTED_DEF_maduraite_fe ?= $(BUILD_DIR)/maduraite_fe/final.def
SLICE_LEF ?= $(BUILD_DIR)/fe_slice/fe_slice.lef
SIGNOFF_OUT_fe_slice ?= build/signoff/fe_slice
SIGNOFF_OUT_maduraite_fe ?= build/signoff/maduraite_fe
FINAL_NETLIST_fe_slice ?= $(SIGNOFF_OUT_fe_slice)/layout/final.v
FINAL_NETLIST_maduraite_fe ?= $(SIGNOFF_OUT_maduraite_fe)/layout/final.v
FINAL_GDS_maduraite_fe ?= $(BUILD_DIR)/maduraite_fe/maduraite_fe.gds
mode_sdc ?= constraints/$(1)_$(2).sdc
FLOW_NETLISTS_fe_slice ?= $(addprefix $(BUILD_DIR)/fe_slice/,synth.v floorplan.v placed.v cts.v routed.v final.v)
FLOW_NETLISTS_maduraite_fe ?= $(addprefix $(BUILD_DIR)/maduraite_fe/,synth.v floorplan.v placed.v cts.v routed.v final.v)

# floorplan and scan targets
FLOORPLAN_fe_slice = LEVEL=fe_slice SRAM_COUNT=4 PARTITION_COUNT=0 \
  UTILIZATION_PCT=63 UTILIZATION_TOLERANCE_PCT=1 FLOW_SETTINGS=flow/fe_slice.tcl \
  PIN_SIDES='desc_* west * east' CHAIN_COUNT=8 CHAIN_MAX_FLOPS=1000 \
  SIGNAL_TOP_LAYER=Metal5 SUPPLY_TOP_LAYER=TopMetal1 \
  LEFS='$(KIT_LEFS)'
FLOORPLAN_maduraite_fe = LEVEL=maduraite_fe SRAM_COUNT=5 PARTITION_COUNT=4 PARTITION_CHAINS=8 CHANNEL_MAX_UM=40 \
  UTILIZATION_PCT=62 UTILIZATION_TOLERANCE_PCT=1 FLOW_SETTINGS=flow/maduraite_fe.tcl \
  PIN_SIDES='desc* west res* east apb_* north oam_* north clk north pclk north rst_n north presetn north test_mode south scan_* south mbist_* south' \
  CHAIN_COUNT=44 CHAIN_MAX_FLOPS=1000 \
  SIGNAL_TOP_LAYER=TopMetal1 SUPPLY_TOP_LAYER=TopMetal2 \
  LEFS='$(KIT_LEFS) $(SLICE_LEF)'

.PHONY: check-floorplan
check-floorplan:
	$(call each_target,$(addprefix check-floorplan-,$(LEVELS)))

# utilization on the floorplan after the scan swap, the rest on the stitched placement, layers on the routing once there is one
floorplan_run = $(FLOORPLAN_$(1)) CHECKS='$(2)' DEF=$(3) timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan-%:
	@status=0; \
	$(call floorplan_run,$*,utilization,$(FLOORPLAN_DEF_$*)) || status=1; \
	$(call floorplan_run,$*,keepouts pins macros chains,$(PLACED_DEF_$*)) || status=1; \
	$(call floorplan_run,$*,layers,$(or $(wildcard $(ROUTED_DEF_$*)),$(PLACED_DEF_$*))) || status=1; \
	exit $$status

# scan shift through every chain of the final netlists
SCAN_NETLISTS_fe_slice = $(FINAL_NETLIST_fe_slice)
SCAN_NETLISTS_maduraite_fe = $(FINAL_NETLIST_fe_slice) $(FINAL_NETLIST_maduraite_fe)
SCAN_HOLD_fe_slice = scan_en 1 rst_n 1 mbist_en 0
SCAN_HOLD_maduraite_fe = test_mode 1 scan_en 1 rst_n 1 presetn 1 mbist_en 0
SCAN_CLOCKS_fe_slice = clk
SCAN_CLOCKS_maduraite_fe = clk pclk

.PHONY: scan-sim
scan-sim:
	$(call each_target,$(addprefix scan-sim-,$(LEVELS)))

scan-sim-%:
	$(call need_tool,simulate)
	mkdir -p $(CHECKS_OUT)/scan/$*
	timeout $(CHECK_TIMEOUT) yosys -q -p "$(foreach lib,$(KIT_LIBS_slow),read_liberty -lib $(lib);) read_slang $(SCAN_NETLISTS_$*) --top $*; tee -q -o $(CHECKS_OUT)/scan/$*/ports.txt portlist $*"
	PORTS=$(CHECKS_OUT)/scan/$*/ports.txt TOP=$* CLOCKS='$(SCAN_CLOCKS_$*)' HOLD='$(SCAN_HOLD_$*)' PERIOD_NS=40 CHAIN_DEPTH=1100 \
	  BENCH=$(CHECKS_OUT)/scan/$*/scan_tb.sv tclsh scripts/scan_bench.tcl
	printf '%s\n' $(KIT_MODELS) $(SCAN_NETLISTS_$*) $(CHECKS_OUT)/scan/$*/scan_tb.sv > $(CHECKS_OUT)/scan/$*/files.f
	timeout $(CHECK_TIMEOUT) $(call simulate,$(CHECKS_OUT)/scan/$*/files.f,scan_tb) > $(CHECKS_OUT)/scan/$*/sim.log 2>&1 || { tail -40 $(CHECKS_OUT)/scan/$*/sim.log; exit 1; }
	grep -E '^(chain|FAIL)' $(CHECKS_OUT)/scan/$*/sim.log
	grep '^SCAN PASS' $(CHECKS_OUT)/scan/$*/sim.log && ! grep -q '^FAIL' $(CHECKS_OUT)/scan/$*/sim.log

# four-state reset of the RTL with unknown data inputs
XPROP_CLOCKS_fe_slice = clk 6.4
XPROP_CLOCKS_maduraite_fe = clk 6.4 pclk 20
XPROP_RESETS_fe_slice = rst_n clk 40
XPROP_RESETS_maduraite_fe = rst_n clk 40 presetn pclk 8
XPROP_HOLD_fe_slice = scan_en 0 mbist_en 0 slice_id 0
XPROP_HOLD_maduraite_fe = test_mode 0 scan_en 0 mbist_en 0
XPROP_QUIET = *valid* *ready* *credit* *enable* *_start apb_psel apb_penable scan_in*
XPROP_CONTROLS = *_valid *_ready *_credit *_done *_busy *_irq *_pready *_pslverr ctl_event ctl_learn_epochs mbist_fail

.PHONY: xprop
xprop:
	$(call each_target,$(addprefix xprop-,$(LEVELS)))

xprop-%:
	$(call need_tool,simulate)
	mkdir -p $(CHECKS_OUT)/xprop/$*
	timeout $(CHECK_TIMEOUT) yosys -q -p "$(foreach lib,$(KIT_LIBS_slow),read_liberty -lib $(lib);) read_slang $(call design_files,$*) --top $*; tee -q -o $(CHECKS_OUT)/xprop/$*/ports.txt portlist $*"
	PORTS=$(CHECKS_OUT)/xprop/$*/ports.txt TOP=$* CLOCKS='$(XPROP_CLOCKS_$*)' RESETS='$(XPROP_RESETS_$*)' HOLD='$(XPROP_HOLD_$*)' \
	  QUIET='$(XPROP_QUIET)' CONTROLS='$(XPROP_CONTROLS)' CYCLES=400 BENCH=$(CHECKS_OUT)/xprop/$*/xprop_tb.sv tclsh scripts/xprop_bench.tcl
	printf '%s\n' $(KIT_MODELS) $(call design_files,$*) $(CHECKS_OUT)/xprop/$*/xprop_tb.sv > $(CHECKS_OUT)/xprop/$*/files.f
	timeout $(CHECK_TIMEOUT) $(call simulate,$(CHECKS_OUT)/xprop/$*/files.f,xprop_tb) > $(CHECKS_OUT)/xprop/$*/sim.log 2>&1 || { tail -40 $(CHECKS_OUT)/xprop/$*/sim.log; exit 1; }
	grep '^XPROP PASS' $(CHECKS_OUT)/xprop/$*/sim.log && ! grep -q '^FAIL' $(CHECKS_OUT)/xprop/$*/sim.log

# the bench's runs in the four-state simulator, with an occupancy probe on every queue and window and the
# tag check on every window, which the sign-off bench may not bind inside the design
BENCH_OUT := $(CHECKS_OUT)/bench
BENCH_DESIGN ?= designs/maduraite_fe.json
BENCH_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
BENCH_PERIOD_NS := 6.4
bench_json = $(PYTHON_EXE) -c 'import json, sys; bench = json.load(open(sys.argv[1])); print("\n".join($(1)))' $(BENCH_DESIGN)
bench_verdict = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

$(BENCH_OUT)/files.f: $(BENCH_DESIGN)
	mkdir -p $(BENCH_OUT)
	{ printf '%s\n' $(BENCH_MODELS); $(call bench_json,bench["files"] + bench["bench"]["files"]); echo tb/fe_occupancy.sv; echo tb/fe_tag_check.sv; } > $@

.PHONY: bench-four-state
bench-four-state: $(BENCH_OUT)/files.f
	$(call need_tool,simulate)
	$(call bench_json,bench["bench"]["plusargs"]) > $(BENCH_OUT)/runs.txt
	@status=0; rm -f $(BENCH_OUT)/run_*.log; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+test=//; s/ .*//'); \
	  start=$$(date +%s); \
	  timeout $(CHECK_TIMEOUT) $(call simulate,$(BENCH_OUT)/files.f,fe_tb) $$arguments +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_OUT)/run_$$name.log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if $(call bench_verdict,$(BENCH_OUT)/run_$$name.log); then echo "run $$name: pass, $$seconds s"; \
	  else echo "run $$name: FAIL, $$seconds s"; grep 'BENCH FAIL' $(BENCH_OUT)/run_$$name.log | head -5; status=1; fi; \
	done < $(BENCH_OUT)/runs.txt; \
	$(PYTHON_EXE) scripts/bench_peaks.py $(BENCH_OUT)/run_*.log || status=1; \
	exit $$status

# flat timing of both levels with their parasitics, one session a mode and corner
TIMING_RUNS := $(foreach mode,$(MODES),$(mode)-slow $(mode)-fast)
SLICE_PATHS := u_slice0 u_slice1 u_slice2 u_slice3
timing_env = MODE=$(1) CORNER=$(CORNER_NAME_$(2)) ROLE=$(2) TOP=maduraite_fe \
  LIBS='$(KIT_LIBS_$(2))' NETLISTS='$(FINAL_NETLIST_fe_slice) $(FINAL_NETLIST_maduraite_fe)' \
  SPEF=$(SIGNOFF_OUT_maduraite_fe)/parasitics/$(CORNER_NAME_$(2)).spef \
  BLOCK_SPEFS='$(foreach path,$(SLICE_PATHS),$(path) $(SIGNOFF_OUT_fe_slice)/parasitics/$(CORNER_NAME_$(2)).spef)' \
  SDC='$(call mode_sdc,maduraite_fe,$(1))' SRAM_SETUP_MARGIN_NS=0.2
timing_run = mkdir -p $(CHECKS_OUT)/$(1) && $(call timing_env,$(2),$(3)) CHECKS=$(4) \
  timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl > $(CHECKS_OUT)/$(1)/$(2)-$(3).log 2>&1; \
  status=$$?; grep -E '^(ok|FAIL|$(2)/)' $(CHECKS_OUT)/$(1)/$(2)-$(3).log; exit $$status

.PHONY: flat-timing sram-slack clock-slew
flat-timing:
	$(call each_target,$(addprefix flat-timing-,$(TIMING_RUNS)))

sram-slack:
	$(call each_target,$(addprefix sram-slack-,$(TIMING_RUNS)))

clock-slew:
	$(call each_target,$(addprefix clock-slew-,$(TIMING_RUNS)))

flat-timing-%:
	@$(call timing_run,flat-timing,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),flat)

sram-slack-%:
	@$(call timing_run,sram-slack,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),sram)

clock-slew-%:
	@$(call timing_run,clock-slew,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),slew)

# wide TopMetal2 spacing on the top's GDS, which holds every TopMetal2 shape
.PHONY: tm2-spacing
tm2-spacing:
	LAYOUT=$(FINAL_GDS_maduraite_fe) TM2_LAYER=134/0 TM2_SPACE_UM=5 TM2_WIDE_UM=5 TM2_RUN_UM=50 \
	  timeout $(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/tm2_spacing.py

# static drop of each level against its share of the specification's 3%
.PHONY: ir-share
ir-share:
	IR_REPORTS='fe_slice $(SIGNOFF_OUT_fe_slice)/report.json 1.5 maduraite_fe $(SIGNOFF_OUT_maduraite_fe)/report.json 1.5' \
	  IR_TOTAL_PCT=3.0 tclsh scripts/ir_share.tcl

# spare groups of each final layout, by region, and their positions for the integration notes
SPARE_LIMIT_UM := 150
SPARE_LEFS_fe_slice := $(KIT_LEFS)
SPARE_LEFS_maduraite_fe := $(KIT_LEFS) $(SLICE_LEF)
# ID[7:0] of the top is a metal revision field: a tie pair a bit, beside the gate that the bit drives
SPARE_REVISION_fe_slice :=
SPARE_REVISION_maduraite_fe := --revision-bits 8

.PHONY: spares
spares:
	$(call each_target,$(addprefix spares-,$(LEVELS)))

spares-%:
	mkdir -p $(CHECKS_OUT)/spares
	$(PYTHON_EXE) scripts/spare_report.py $* $(BUILD_DIR)/$*/final.def $(SPARE_LEFS_$*) --limit $(SPARE_LIMIT_UM) $(SPARE_IN_USE_$*) $(SPARE_REVISION_$*) \
	  --groups $(CHECKS_OUT)/spares/$*_groups.csv > $(CHECKS_OUT)/spares/$*.txt; status=$$?; cat $(CHECKS_OUT)/spares/$*.txt; exit $$status

# every own check on its good case, then on its bad case, which must fail
CASES := tests/cases
CASES_OUT := $(CHECKS_OUT)/cases
CASE_FLOORPLAN = LEVEL=case SRAM_COUNT=4 PARTITION_COUNT=0 UTILIZATION_PCT=0.0444 UTILIZATION_TOLERANCE_PCT=0.001 \
  PIN_SIDES='desc_* west * east' CHAIN_COUNT=2 CHAIN_MAX_FLOPS=2 \
  SIGNAL_TOP_LAYER=Metal5 SUPPLY_TOP_LAYER=TopMetal1 LEFS='$(KIT_LEFS)' \
  CHECKS='utilization keepouts pins macros chains layers'
CASE_TOP_FLOORPLAN = LEVEL=case_top SRAM_COUNT=2 PARTITION_COUNT=2 PARTITION_CHAINS=1 CHANNEL_MAX_UM=40 \
  PIN_SIDES='desc* west res* east clk north scan_* south' CHAIN_COUNT=3 CHAIN_MAX_FLOPS=1000 CHECKS='keepouts pins macros chains' \
  FLOW_SETTINGS=$(CASES)/floorplan_good.tcl LEFS='$(KIT_LEFS) $(CASES)/floorplan_partition.lef'
CASE_TIMING = MODE=func CORNER=slow ROLE=slow TOP=case_top CHECKS='flat sram slew' SRAM_SETUP_MARGIN_NS=0.2 \
  LIBS='$(KIT_LIBS_slow)' NETLISTS='$(CASES)/timing_block.v $(CASES)/timing_top.v' \
  SPEF=$(CASES)/timing_top.spef BLOCK_SPEFS='u_block0 $(CASES)/timing_block.spef'
CASE_TM2 = TECH_LEF=$(word 1,$(KIT_LEFS)) TM2_SPACE_UM=5 TM2_WIDE_UM=5 TM2_RUN_UM=50
CASE_IR = IR_TOTAL_PCT=3.0 IR_REPORTS='fe_slice $(CASES)/ir_slice.json 1.5 maduraite_fe $(CASES)/ir_top_$(1).json 1.5'
expect_failure = if $(1) > $(CASES_OUT)/$(2).log 2>&1; then cat $(CASES_OUT)/$(2).log; echo "$(2) passed a bad case"; exit 1; \
  else grep -E 'FAIL|ERROR' $(CASES_OUT)/$(2).log | head -20; echo "$(2) failed its bad case as it must"; fi

.PHONY: check-cases
check-cases:
	$(call need_tool,simulate)
	mkdir -p $(CASES_OUT)
	$(CASE_FLOORPLAN) DEF=$(CASES)/floorplan_good.def FLOW_SETTINGS=$(CASES)/floorplan_good.tcl openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	@$(call expect_failure,$(CASE_FLOORPLAN) DEF=$(CASES)/floorplan_bad.def FLOW_SETTINGS=$(CASES)/floorplan_bad.tcl openroad -exit -no_init -no_splash scripts/check_floorplan.tcl,check-floorplan)
	$(CASE_TOP_FLOORPLAN) DEF=$(CASES)/floorplan_top_good.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	@$(call expect_failure,$(CASE_TOP_FLOORPLAN) DEF=$(CASES)/floorplan_top_bad.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl,check-floorplan-top)
	$(CASE_TOP_FLOORPLAN) CHECKS=pins FLOW_SETTINGS=$(CASES)/floorplan_pins_good.tcl DEF=$(CASES)/floorplan_top_good.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	@$(call expect_failure,$(CASE_TOP_FLOORPLAN) CHECKS=pins FLOW_SETTINGS=$(CASES)/floorplan_pins_bad.tcl DEF=$(CASES)/floorplan_top_good.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl,check-floorplan-pin-list)
	$(CASE_TIMING) SDC=$(CASES)/timing_good.sdc sta -no_init -no_splash -exit scripts/flat_timing.tcl
	@$(call expect_failure,$(CASE_TIMING) SDC=$(CASES)/timing_bad.sdc sta -no_init -no_splash -exit scripts/flat_timing.tcl,timing)
	@$(call expect_failure,$(CASE_TIMING) CHECKS=slew SDC=$(CASES)/timing_slew_bad.sdc sta -no_init -no_splash -exit scripts/flat_timing.tcl,clock-slew)
	@$(call expect_failure,$(CASE_TIMING) CHECKS=slew SDC=$(CASES)/timing_slew_unset.sdc sta -no_init -no_splash -exit scripts/flat_timing.tcl,clock-slew-unset)
	$(PYTHON_EXE) scripts/spare_report.py fe_slice $(CASES)/spares_good.def $(KIT_LEFS)
	@$(call expect_failure,$(PYTHON_EXE) scripts/spare_report.py fe_slice $(CASES)/spares_bad.def $(KIT_LEFS),spares)
	$(PYTHON_EXE) scripts/spare_report.py fe_slice $(CASES)/revision_good.def $(KIT_LEFS) --revision-bits 1
	@$(call expect_failure,$(PYTHON_EXE) scripts/spare_report.py fe_slice $(CASES)/revision_bad.def $(KIT_LEFS) --revision-bits 1,revision-ties)
	$(PYTHON_EXE) scripts/mask_diff.py $(CASES)/masks_base.def $(CASES)/masks_rerouted.def $(KIT_LEFS)
	@$(call expect_failure,$(PYTHON_EXE) scripts/mask_diff.py $(CASES)/masks_base.def $(CASES)/masks_moved.def $(KIT_LEFS),masks)
	$(PYTHON_EXE) scripts/eco_config.py signoff/fe_slice.toml signoff/fe_slice_eco.toml
	$(PYTHON_EXE) scripts/eco_config.py signoff/maduraite_fe.toml signoff/maduraite_fe_eco.toml
	@$(call expect_failure,$(PYTHON_EXE) scripts/eco_config.py $(CASES)/eco_config_base.toml $(CASES)/eco_config_bad.toml,eco-config)
	LEFS='$(KIT_LEFS)' DEF=$(CASES)/eco_patch.def PATCH=$(CASES)/eco_patch_good.tcl openroad -exit -no_init -no_splash $(CASES)/eco_patch_case.tcl
	@$(call expect_failure,LEFS='$(KIT_LEFS)' DEF=$(CASES)/eco_patch.def PATCH=$(CASES)/eco_patch_bad.tcl openroad -exit -no_init -no_splash $(CASES)/eco_patch_case.tcl,eco-patch)
	$(PYTHON_EXE) scripts/power_activity.py --log $(CASES)/power_activity_good.log --clocks $(CASES)/power_activity_clocks.json --run '+test=workload' --csv $(CASES_OUT)/power_activity.csv --needed $(CASES_OUT)/power_activity_needed.csv
	@$(call expect_failure,$(PYTHON_EXE) scripts/power_activity.py --log $(CASES)/power_activity_bad.log --clocks $(CASES)/power_activity_clocks.json --run '+test=workload' --csv $(CASES_OUT)/power_activity.csv --needed $(CASES_OUT)/power_activity_needed.csv,power-activity)
	$(PYTHON_EXE) scripts/power_tables.py --slice $(CASES)/power_good/fe_slice --top $(CASES)/power_good/maduraite_fe --needed $(CASES)/power_good/needed.csv --output $(CASES_OUT)/power_tables.rst
	@$(call expect_failure,$(PYTHON_EXE) scripts/power_tables.py --slice $(CASES)/power_bad/fe_slice --top $(CASES)/power_good/maduraite_fe --output $(CASES_OUT)/power_tables_bad.rst,power-tables)
	LAYOUT=$(CASES)/tm2_good.def $(CASE_TM2) $(PYTHON_EXE) scripts/tm2_spacing.py
	@$(call expect_failure,LAYOUT=$(CASES)/tm2_bad.def $(CASE_TM2) $(PYTHON_EXE) scripts/tm2_spacing.py,tm2-spacing)
	$(call CASE_IR,good) tclsh scripts/ir_share.tcl
	@$(call expect_failure,$(call CASE_IR,bad) tclsh scripts/ir_share.tcl,ir-share)
	yosys -q -p "read_liberty -lib $(word 1,$(KIT_LIBS_slow)); read_slang $(CASES)/scan_good.v --top case_scan; tee -q -o $(CASES_OUT)/scan_ports.txt portlist case_scan"
	PORTS=$(CASES_OUT)/scan_ports.txt TOP=case_scan CLOCKS=clk HOLD='scan_en 1 rst_n 1' PERIOD_NS=40 CHAIN_DEPTH=8 \
	  BENCH=$(CASES_OUT)/scan_tb.sv tclsh scripts/scan_bench.tcl
	printf '%s\n' $(KIT_MODELS) $(CASES)/scan_good.v $(CASES_OUT)/scan_tb.sv > $(CASES_OUT)/scan_good.f
	printf '%s\n' $(KIT_MODELS) $(CASES)/scan_bad.v $(CASES_OUT)/scan_tb.sv > $(CASES_OUT)/scan_bad.f
	$(call simulate,$(CASES_OUT)/scan_good.f,scan_tb) | grep '^SCAN PASS'
	@$(call expect_failure,$(call simulate,$(CASES_OUT)/scan_bad.f,scan_tb),scan-sim)
	yosys -q -p "read_slang $(CASES)/xprop_good.sv --top case_xprop; tee -q -o $(CASES_OUT)/xprop_ports.txt portlist case_xprop"
	PORTS=$(CASES_OUT)/xprop_ports.txt TOP=case_xprop CLOCKS='clk 6.4' RESETS='rst_n clk 40' HOLD= QUIET='*valid*' \
	  CONTROLS='*valid* busy' CYCLES=100 BENCH=$(CASES_OUT)/xprop_tb.sv tclsh scripts/xprop_bench.tcl
	printf '%s\n' $(CASES)/xprop_good.sv $(CASES_OUT)/xprop_tb.sv > $(CASES_OUT)/xprop_good.f
	printf '%s\n' $(CASES)/xprop_bad.sv $(CASES_OUT)/xprop_tb.sv > $(CASES_OUT)/xprop_bad.f
	$(call simulate,$(CASES_OUT)/xprop_good.f,xprop_tb) | grep '^XPROP PASS'
	@$(call expect_failure,$(call simulate,$(CASES_OUT)/xprop_bad.f,xprop_tb),xprop)
	$(MAKE) --no-print-directory $(BENCH_OUT)/files.f
	$(call simulate,$(BENCH_OUT)/files.f,fe_tb) +test=latency +period_ns=$(BENCH_PERIOD_NS) > $(CASES_OUT)/bench_known_run.log 2>&1; \
	  grep -E '^BENCH' $(CASES_OUT)/bench_known_run.log; $(call bench_verdict,$(CASES_OUT)/bench_known_run.log)
	@$(call expect_failure,{ $(call simulate,$(BENCH_OUT)/files.f,fe_tb) +test=latency +plant_unknown=2000 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(CASES_OUT)/bench_unknown_run.log 2>&1; cat $(CASES_OUT)/bench_unknown_run.log; $(call bench_verdict,$(CASES_OUT)/bench_unknown_run.log); },bench-unknown)

# continuous integration
CI_OUT := $(BUILD_DIR)/ci
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
FLOW_CI_fe_slice ?= LEVEL=fe_slice final
FLOW_CI_maduraite_fe ?= LEVEL=maduraite_fe final
early_input = $(if $(wildcard $(PLACED_DEF_$(1))),$(PLACED_DEF_$(1)),$(SYNTH_NETLIST_$(1)))

.PHONY: ci
ci:
	MAKE_COMMAND='$(MAKE) -f $(firstword $(MAKEFILE_LIST))' CI_LOG_DIR=$(CI_OUT)/logs bash scripts/ci.sh \
	  signoff-fe_slice signoff-maduraite_fe \
	  flow-fe_slice early-fe_slice equivalence-fe_slice \
	  flow-maduraite_fe early-maduraite_fe equivalence-maduraite_fe \
	  check-floorplan check-cases

ci-signoff-%:
	signoff run signoff/$*.toml --only $(CI_SIGNOFF_CHECKS) --out $(CI_OUT)/signoff/$*

ci-flow-%:
	$(MAKE) $(FLOW_CI_$*)
	$(MAKE) flow-gate-$*

ci-early-%:
	@echo "early checks of $* on $(call early_input,$*)"
	signoff run signoff/$*.toml --early $(call early_input,$*) --out $(CI_OUT)/early/$*

ci-equivalence-%:
	$(call need_tool,equivalence)
	$(call equivalence,$*,$(lastword $(wildcard $(FLOW_NETLISTS_$*))))

ci-check-floorplan: check-floorplan

ci-check-cases: check-cases

# the routed layout of each level: slack, router markers, macros, supplies, unrouted nets and unconstrained endpoints
FLOW_GATE_LIBS_fe_slice := $(KIT_LIBS_slow)
FLOW_GATE_LIBS_maduraite_fe := $(KIT_LIBS_slow) $(BUILD_DIR)/fe_slice/fe_slice_slow.lib
FLOW_GATE_LEFS_fe_slice := $(KIT_LEFS)
FLOW_GATE_LEFS_maduraite_fe := $(KIT_LEFS) $(SLICE_LEF)

.PHONY: flow-gate-%
flow-gate-%:
	LEVEL=$* BUILD=$(BUILD_DIR)/$* SDC=$(call mode_sdc,$*,func) LEFS='$(FLOW_GATE_LEFS_$*)' LIBS='$(FLOW_GATE_LIBS_$*)' \
	  timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit scripts/flow_gate.tcl

# every level from a clean checkout to GDS, the sign-off command on each level, then the project's own checks;
# SIGNOFF_FLAGS adds the command's options, such as --record to write the figures into runs/signoff.csv
SIGNOFF_FLAGS ?= -j $(THREADS)
OWN_CHECKS := check-floorplan scan-sim xprop bench-four-state flat-timing sram-slack clock-slew tm2-spacing ir-share spares

.PHONY: signoff
signoff:
	$(MAKE) LEVEL=fe_slice final views
	$(MAKE) LEVEL=maduraite_fe final
	@status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/fe_slice.toml --out $(SIGNOFF_OUT_fe_slice) || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/maduraite_fe.toml --out $(SIGNOFF_OUT_maduraite_fe) || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# A later metal-only change: the base rebuilt and compared with its release, the change made on it, then
# sign-off of the changed layouts with their own configurations and the project's checks on them
ECO_SIGNOFF_OUT_fe_slice := build/signoff/fe_slice_eco
ECO_SIGNOFF_OUT_maduraite_fe := build/signoff/maduraite_fe_eco
ECO_CHECK_VARS = BUILD_DIR=$(ECO_BUILD) DESIGN_SUFFIX=_eco BENCH_DESIGN=designs/maduraite_fe_eco.json \
  SIGNOFF_OUT_fe_slice=$(ECO_SIGNOFF_OUT_fe_slice) SIGNOFF_OUT_maduraite_fe=$(ECO_SIGNOFF_OUT_maduraite_fe) \
  $(foreach level,$(LEVELS),FLOORPLAN_DEF_$(level)=$(BUILD_DIR)/$(level)/2_scan.def PLACED_DEF_$(level)=$(BUILD_DIR)/$(level)/4_place.def \
    SPARE_IN_USE_$(level)='--in-use $(ECO_CHANGE)/$(level).tcl')

.PHONY: eco-signoff
eco-signoff: eco-change
	$(MAKE) eco-base-check
	$(MAKE) eco-layout $(ECO_BUILD)/fe_slice/synth.v $(ECO_BUILD)/maduraite_fe/synth.v
	@status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/fe_slice_eco.toml --out $(ECO_SIGNOFF_OUT_fe_slice) || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/maduraite_fe_eco.toml --out $(ECO_SIGNOFF_OUT_maduraite_fe) || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	exit $$status
