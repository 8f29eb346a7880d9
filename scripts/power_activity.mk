# clock gate enables and SRAM accesses of the bench's workload run, counted at RTL by probes that the
# sign-off bench never binds
POWER_ACTIVITY_OUT := $(CHECKS_OUT)/power_activity
POWER_ACTIVITY_DOC ?= doc/power_activity.rst
POWER_ACTIVITY_NETLISTS ?= $(foreach level,$(LEVELS),$(if $(wildcard $(FINAL_NETLIST_$(level))),$(level)=$(FINAL_NETLIST_$(level))))
power_activity_run = $(shell $(call bench_json,[run for run in bench["bench"]["plusargs"] if run.split()[0] == "+test=workload"])) +period_ns=$(BENCH_PERIOD_NS)

.PHONY: power-activity
power-activity:
	$(call need_tool,simulate)
	@test -n "$(filter +test=workload,$(power_activity_run))" || { echo "FAIL $(BENCH_DESIGN) has no workload run"; exit 1; }
	mkdir -p $(POWER_ACTIVITY_OUT)
	timeout $(CHECK_TIMEOUT) yosys -q -p "$(foreach lib,$(KIT_LIBS_slow),read_liberty -lib $(lib);) \
	  read_slang $(call design_files,maduraite_fe) --top maduraite_fe; proc; flatten; \
	  setattr -set keep 1 t:\$$*dff* t:sg13g2_slgcp_1 t:RM_IHPSG13_*; \
	  select -set kept t:\$$*dff* t:sg13g2_slgcp_1 t:RM_IHPSG13_* t:\$$buf %u %u %u; delete t:* @kept %d; opt_clean; \
	  write_json $(POWER_ACTIVITY_OUT)/clocks.json" > $(POWER_ACTIVITY_OUT)/clocks.log 2>&1 || { tail -20 $(POWER_ACTIVITY_OUT)/clocks.log; exit 1; }
	{ printf '%s\n' $(BENCH_MODELS); $(call bench_json,bench["files"] + bench["bench"]["files"]); } > $(POWER_ACTIVITY_OUT)/plain.f
	{ cat $(POWER_ACTIVITY_OUT)/plain.f; echo tb/fe_power_probe.sv; } > $(POWER_ACTIVITY_OUT)/files.f
	timeout $(CHECK_TIMEOUT) $(call simulate,$(POWER_ACTIVITY_OUT)/plain.f,fe_tb) $(power_activity_run) > $(POWER_ACTIVITY_OUT)/plain.log 2>&1 \
	  || { tail -20 $(POWER_ACTIVITY_OUT)/plain.log; exit 1; }
	timeout $(CHECK_TIMEOUT) $(call simulate,$(POWER_ACTIVITY_OUT)/files.f,fe_tb) $(power_activity_run) > $(POWER_ACTIVITY_OUT)/sim.log 2>&1 \
	  || { tail -20 $(POWER_ACTIVITY_OUT)/sim.log; exit 1; }
	$(PYTHON_EXE) scripts/power_activity.py --log $(POWER_ACTIVITY_OUT)/sim.log --reference-log $(POWER_ACTIVITY_OUT)/plain.log \
	  --clocks $(POWER_ACTIVITY_OUT)/clocks.json --run '$(power_activity_run)' $(addprefix --netlist ,$(POWER_ACTIVITY_NETLISTS)) \
	  --csv $(POWER_ACTIVITY_OUT)/power_activity.csv --needed $(POWER_ACTIVITY_OUT)/needed.csv --doc $(POWER_ACTIVITY_DOC)
