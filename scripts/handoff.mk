# read-back of the hand-off views

HANDOFF_CHECKS_OUT := $(BUILD_DIR)/checks/handoff
HANDOFF_TOLERANCE_NS ?= 0.02
# the top bounds its resets by set_max_delay, the slice times its retimed reset as a port
HANDOFF_ASYNC_GROUPS_maduraite_fe := rst presetn
HANDOFF_CELL_CORNER_slow := slow_1p08V_125C
HANDOFF_CELL_CORNER_typ := typ_1p20V_25C
HANDOFF_CELL_CORNER_fast := fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow := slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ := typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast := fast_1p32V_m55C
# The top is timed with the slice views that its own sign-off reads.
handoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(2)).lib \
  $(foreach master,$(SRAM_MASTERS),$(BUILD_DIR)/lib/$(master)_$(HANDOFF_SRAM_CORNER_$(2)).lib) \
  $(if $(filter maduraite_fe,$(1)),$(BUILD_DIR)/fe_slice/fe_slice_$(2).lib)

.PHONY: handoff-check handoff-timing
handoff-check:
	$(call each_target,$(foreach level,$(HANDOFF_LEVELS),handoff-abstract-$(level) handoff-timing-$(level)))

handoff-timing:
	$(call each_target,$(addprefix handoff-timing-,$(HANDOFF_LEVELS)))

# each model against its own block at every corner, in the functional mode
handoff_timing_run = LEVEL=$(1) CORNER=$(2) PART=$(3) HANDOFF_DIR=$(BUILD_DIR)/$(1)/handoff OUT_DIR=$(HANDOFF_CHECKS_OUT)/timing \
  LIBS='$(call handoff_libs,$(1),$(2))' timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit -threads $(THREADS) \
  scripts/handoff_timing.tcl > $(HANDOFF_CHECKS_OUT)/timing/$(1)_$(2)_$(3).log 2>&1 \
  || { tail -20 $(HANDOFF_CHECKS_OUT)/timing/$(1)_$(2)_$(3).log; exit 1; }

handoff-timing-%: $(BUILD_DIR)/%/handoff/manifest.txt
	@mkdir -p $(HANDOFF_CHECKS_OUT)/timing
	@$(foreach corner,$(HANDOFF_CORNERS),$(foreach part,own model,$(call handoff_timing_run,$*,$(corner),$(part)) ;)) true
	@LEVEL=$* CORNERS='$(HANDOFF_CORNERS)' OUT_DIR=$(HANDOFF_CHECKS_OUT)/timing TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) ASYNC_GROUPS='$(HANDOFF_ASYNC_GROUPS_$*)' \
	  tclsh scripts/handoff_compare.tcl > $(HANDOFF_CHECKS_OUT)/timing/$*_compare.log; \
	  status=$$?; cat $(HANDOFF_CHECKS_OUT)/timing/$*_compare.log; exit $$status

# each abstract placed in a die of its own, against the netlist and the final layout, with the floorplan's pin
# sides and layers
HANDOFF_PIN_LAYERS := Metal2 Metal3 Metal4 Metal5
HANDOFF_STRAP_EDGES_maduraite_fe := west east

.PHONY: handoff-abstract
handoff-abstract:
	$(call each_target,$(addprefix handoff-abstract-,$(HANDOFF_LEVELS)))

handoff-abstract-%: $(BUILD_DIR)/%/handoff/manifest.txt
	@mkdir -p $(HANDOFF_CHECKS_OUT)/abstract
	@$(FLOORPLAN_$*) HANDOFF_DIR=$(BUILD_DIR)/$*/handoff ABSTRACT=$(BUILD_DIR)/$*/handoff/$*.lef DEF=$(BUILD_DIR)/$*/final.def \
	  PIN_LAYERS='$(HANDOFF_PIN_LAYERS)' STRAP_EDGES='$(HANDOFF_STRAP_EDGES_$*)' MARGIN_UM=60 OUT_DIR=$(HANDOFF_CHECKS_OUT)/abstract \
	  timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/handoff_abstract.tcl > $(HANDOFF_CHECKS_OUT)/abstract/$*.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|HANDOFF)' $(HANDOFF_CHECKS_OUT)/abstract/$*.log || tail -20 $(HANDOFF_CHECKS_OUT)/abstract/$*.log; exit $$status

# memory test of all 21 macros on both final netlists together, with the bench's SRAM models, and once with a
# stuck cell and a bridged cell planted, which the controllers must report
MBIST_NETLISTS = $(BUILD_DIR)/fe_slice/handoff/fe_slice.v $(BUILD_DIR)/maduraite_fe/handoff/maduraite_fe.v
MBIST_BENCH ?= tb/fe_ref_model.sv tb/fe_tb.sv
MBIST_FILES = $(filter %sg13g2_udp.v %sg13g2_stdcell.v,$(KIT_MODELS)) $(wildcard tb/models/*.sv) rtl/fe_pkg.sv \
  $(MBIST_NETLISTS) $(MBIST_BENCH)
MBIST_RUNS := mbist mbist_fault
MBIST_PERIOD_NS := 6.4
# the bench's own plusargs for a test, as its sign-off runs take them
bench_plusargs = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[2]))' $(BENCH_DESIGN) $(1))
MBIST_OUT := $(BUILD_DIR)/checks/mbist

.PHONY: mbist-sim
mbist-sim:
	$(call each_target,$(addprefix mbist-sim-,$(MBIST_RUNS)))

mbist-sim-%: $(BUILD_DIR)/fe_slice/handoff/manifest.txt $(BUILD_DIR)/maduraite_fe/handoff/manifest.txt
	$(call need_tool,simulate)
	@mkdir -p $(MBIST_OUT)
	@test -n "$(call bench_plusargs,$*)" || { echo "the bench has no run +test=$*"; exit 1; }
	printf '%s\n' $(MBIST_FILES) $(or $(MBIST_PLUSARGS),$(call bench_plusargs,$*)) +period_ns=$(MBIST_PERIOD_NS) > $(MBIST_OUT)/$*.f
	timeout $(CHECK_TIMEOUT) $(call simulate,$(MBIST_OUT)/$*.f,fe_tb) > $(MBIST_OUT)/$*.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|BENCH|stuck|bridged|ERROR|FAIL)|rror' $(MBIST_OUT)/$*.log | head -30; \
	  grep -q '^BENCH PASS' $(MBIST_OUT)/$*.log && exit $$status; echo "memory test $* on the final netlists failed"; exit 1

# the generated tables of the integration notes, from the hand-off netlists, the top's final DEF and the
# clock insertion of the hand-off timing run
.PHONY: integration-tables
integration-tables: $(BUILD_DIR)/fe_slice/handoff/manifest.txt $(BUILD_DIR)/maduraite_fe/handoff/manifest.txt
	$(MAKE) --no-print-directory spares
	$(PYTHON_EXE) scripts/integration_tables.py \
	  --top-netlist $(BUILD_DIR)/maduraite_fe/handoff/maduraite_fe.v --slice-netlist $(BUILD_DIR)/fe_slice/handoff/fe_slice.v \
	  --top-def $(BUILD_DIR)/maduraite_fe/final.def --timing $(HANDOFF_CHECKS_OUT)/timing \
	  --lefs $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --spares $(foreach level,$(HANDOFF_LEVELS),$(CHECKS_OUT)/spares/$(level)_groups.csv) --document doc/integration.rst

# power of each level at slow and typical, from the activity of the workload run that sign-off's power check
# records on the final netlist
POWER_CORNERS := slow typ
POWER_OUT := $(BUILD_DIR)/checks/power
power_run = LEVEL=$(1) CORNER=$(2) HANDOFF_DIR=$(BUILD_DIR)/$(1)/handoff ACTIVITY=$(SIGNOFF_OUT_$(1))/activity/activity.tcl \
  LIBS='$(call handoff_libs,$(1),$(2))' timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit -threads $(THREADS) \
  scripts/power_corners.tcl > $(POWER_OUT)/$(1)_$(2).log 2>&1 || { tail -20 $(POWER_OUT)/$(1)_$(2).log; exit 1; }

.PHONY: power-corners
power-corners: $(BUILD_DIR)/fe_slice/handoff/manifest.txt $(BUILD_DIR)/maduraite_fe/handoff/manifest.txt
	@mkdir -p $(POWER_OUT)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(POWER_CORNERS),$(call power_run,$(level),$(corner)) ;)) true
	@grep -h '^power ' $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(POWER_CORNERS),$(POWER_OUT)/$(level)_$(corner).log))
