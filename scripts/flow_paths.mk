# sign-off's worst setup paths timed in the routed stage's setting and in sign-off's
# The flow's setting is timed by the layout tool, which reads the routed database as the routed report did, and
# sign-off's by the timer that sign-off runs. FLOW_PATHS_SPEF_DIR takes the routed stage's parasitics
# (route_slow.spef, route_fast.spef) from another folder.
FLOW_PATHS_COUNT ?= 20
FLOW_PATHS_OUT ?= $(BUILD_DIR)/checks/flow-signoff-paths
FLOW_PATHS_TIMEOUT ?= 3600

.PHONY: flow-signoff-paths
flow-signoff-paths: flow-signoff-paths-fe_slice flow-signoff-paths-maduraite_fe

flow-signoff-paths-%:
	@test -n "$(SIGNOFF_OUT_$*)" || { echo "no sign-off folder is set for $*"; exit 1; }
	@mkdir -p $(FLOW_PATHS_OUT)
	LEVEL=$* BUILD_DIR=$(BUILD_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT_$*) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_SPEF_DIR=$(or $(FLOW_PATHS_SPEF_DIR),$(BUILD_DIR)/$*) PATH_COUNT=$(FLOW_PATHS_COUNT) \
	  OUT_DIR=$(FLOW_PATHS_OUT) THREADS=$(THREADS) FLOW_TIMER=$(PNR) \
	  timeout $(FLOW_PATHS_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 scripts/flow_signoff_paths.tcl
