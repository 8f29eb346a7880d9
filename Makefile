MAKEFLAGS += --no-builtin-rules
.SUFFIXES:

LEVEL ?= fe_slice
THREADS ?= 4
BUILD_DIR ?= build
OUT = $(BUILD_DIR)/$(LEVEL)

-include tools/tools.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/power_activity.mk
-include scripts/power.mk
-include scripts/flow_paths.mk

RTL_FILES ?= rtl/fe_pkg.sv $(filter-out rtl/fe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_RTL := rtl/maduraite_fe.sv rtl/fe_mgmt_sender.sv $(wildcard rtl/fe_crossbar*.sv rtl/fe_xbar_*.sv rtl/fe_vlan_*.sv rtl/fe_out_stage*.sv rtl/fe_top_*.sv rtl/fe_ctl_*.sv)
RTL_fe_slice := $(filter-out $(TOP_RTL),$(RTL_FILES))
RTL_maduraite_fe := $(RTL_FILES)
COMMON_FLOW := flow/load.tcl flow/$$*.tcl
# what every stage reads besides its database: the cell and macro views and the constraints
STAGE_READS = $(SRAM_LIBS) constraints/$$*_func.sdc constraints/$$*.sdc $$(LEVEL_INPUTS_$$*)
SLICE_VIEWS := $(addprefix $(BUILD_DIR)/fe_slice/,fe_slice.lef fe_slice_slow.lib fe_slice_typ.lib fe_slice_fast.lib)
LEVEL_INPUTS_fe_slice :=
LEVEL_INPUTS_maduraite_fe := $(SLICE_VIEWS)
PLACE_INPUTS_fe_slice :=
PLACE_INPUTS_maduraite_fe := flow/port_buffers.tcl flow/tie_cells.tcl
LEVEL_LAYOUTS_fe_slice :=
LEVEL_LAYOUTS_maduraite_fe := $(BUILD_DIR)/fe_slice/fe_slice.gds
FLOORPLAN_INPUTS_fe_slice := flow/fe_slice_pins.txt
FLOORPLAN_INPUTS_maduraite_fe := flow/maduraite_fe_pins.txt

export THREADS BUILD_DIR

# SRAM timing views
# The libraries give the read-data load limit in farads against a unit of pF, which reads as no load at
# all. Synthesis and layout take copies with the limit in pF (0.064, the top of the macros' load tables).
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(BUILD_DIR)/lib/$(master)_$(corner).lib))
TYPICAL_SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(BUILD_DIR)/lib/$(master)_typ_1p20V_25C.lib)

.PHONY: synth floorplan scan pdn place cts route final views eco all picture equivalence clean-level FORCE
synth: $(OUT)/synth.v
floorplan: $(OUT)/1_floorplan.odb
scan: $(OUT)/2_scan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb
cts: $(OUT)/5_cts.odb
route: $(OUT)/6_route.odb
final: $(OUT)/final.def
views: $(OUT)/views.done
eco: $(OUT)/7_eco.odb
all: final views

# a picture of a stage's layout, with power, fill and routing hidden (PICTURE_VIEW layout, placement or clock)
STAGE ?= 4_place
PICTURE_VIEW ?= layout
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl
picture: $(OUT)/$(STAGE).def
	VIEW=$(PICTURE_VIEW) DEF=$< IMAGE=$(OUT)/$(STAGE).png WIDTH=2400 $(PICTURE) > $(OUT)/picture.log 2>&1 || { tail -20 $(OUT)/picture.log; exit 1; }
	@echo $(OUT)/$(STAGE).png

# The pictures in doc/ are committed with these rules as their generator. Those of the top draw the slices'
# SRAMs from the slice's own layout, since the slice's abstract has none.
PICTURES := doc/layout.png doc/fe_slice_placement.png doc/maduraite_fe_placement.png doc/fe_slice_clock.png \
  doc/maduraite_fe_clock.png
.PHONY: pictures
pictures: $(PICTURES)

doc/layout.png: $(BUILD_DIR)/maduraite_fe/final.def $(BUILD_DIR)/fe_slice/final.def $(BUILD_DIR)/fe_slice/fe_slice.lef flow/picture.tcl
	VIEW=layout DEF=$< SLICE_DEF=$(word 2,$^) IMAGE=$@ WIDTH=900 $(PICTURE) > $(BUILD_DIR)/maduraite_fe/layout_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/maduraite_fe/layout_picture.log; exit 1; }

doc/fe_slice_placement.png: $(BUILD_DIR)/fe_slice/4_place.def flow/picture.tcl
	VIEW=placement DEF=$< IMAGE=$@ WIDTH=3000 $(PICTURE) > $(BUILD_DIR)/fe_slice/placement_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/fe_slice/placement_picture.log; exit 1; }

doc/maduraite_fe_placement.png: $(BUILD_DIR)/maduraite_fe/4_place.def $(BUILD_DIR)/fe_slice/4_place.def $(BUILD_DIR)/fe_slice/fe_slice.lef flow/picture.tcl
	VIEW=placement DEF=$< SLICE_DEF=$(word 2,$^) IMAGE=$@ WIDTH=1800 $(PICTURE) > $(BUILD_DIR)/maduraite_fe/placement_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/maduraite_fe/placement_picture.log; exit 1; }

doc/fe_slice_clock.png: $(BUILD_DIR)/fe_slice/final.def flow/picture.tcl
	VIEW=clock DEF=$< IMAGE=$@ WIDTH=3000 $(PICTURE) > $(BUILD_DIR)/fe_slice/clock_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/fe_slice/clock_picture.log; exit 1; }

doc/maduraite_fe_clock.png: $(BUILD_DIR)/maduraite_fe/final.def $(BUILD_DIR)/fe_slice/final.def $(BUILD_DIR)/fe_slice/fe_slice.lef flow/picture.tcl
	VIEW=clock DEF=$< SLICE_DEF=$(word 2,$^) IMAGE=$@ WIDTH=2400 $(PICTURE) > $(BUILD_DIR)/maduraite_fe/clock_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/maduraite_fe/clock_picture.log; exit 1; }

# A stage is redone when the content of its inputs changes, not their dates. Each stamp holds the sums
# of its inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_TEXT)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

STAMP_TEXT = $(TOOL_VERSIONS) $(PLATFORM_DIR)

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

define layout
	LEVEL=$* $(PNR_RUN) flow/$(1).tcl > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }
endef

$(BUILD_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# The flow's stage rules are left out where a build's layouts come from elsewhere, as the hand-off of a
# metal-only change reads its patched layouts (FLOW_FROZEN=1); make then takes them as they are.
ifndef FLOW_FROZEN

# synthesis
$(BUILD_DIR)/%/synth.stamp: $$(RTL_$$*) $(SRAM_LIBS) constraints/$$*_func.sdc constraints/$$*.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(BUILD_DIR)/%/synth.v: $(BUILD_DIR)/%/synth.stamp
	$(SYNTH_RUN) $* $(@D) $(RTL_$*) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_counts.rpt

# layout stages, each on the database of the one before
$(BUILD_DIR)/%/floorplan.stamp: $(BUILD_DIR)/%/synth.v $(SRAM_LIBS) flow/floorplan.tcl flow/floorplan_$$*.tcl flow/revision.tcl $(COMMON_FLOW) constraints/$$*_func.sdc constraints/$$*.sdc $$(LEVEL_INPUTS_$$*) $$(FLOORPLAN_INPUTS_$$*) FORCE
	$(stamp)

$(BUILD_DIR)/%/scan.stamp: $(BUILD_DIR)/%/1_floorplan.odb flow/scan.tcl $(COMMON_FLOW) $(STAGE_READS) FORCE
	$(stamp)

$(BUILD_DIR)/%/pdn.stamp: $(BUILD_DIR)/%/2_scan.odb flow/pdn.tcl $(COMMON_FLOW) $(STAGE_READS) FORCE
	$(stamp)

$(BUILD_DIR)/%/place.stamp: $(BUILD_DIR)/%/3_pdn.odb flow/place.tcl flow/revision.tcl flow/spares.tcl $(COMMON_FLOW) $(STAGE_READS) $$(PLACE_INPUTS_$$*) FORCE
	$(stamp)

$(BUILD_DIR)/%/cts.stamp: $(BUILD_DIR)/%/4_place.odb flow/cts.tcl flow/cts_$$*.tcl flow/cts_report.tcl $(COMMON_FLOW) $(STAGE_READS) FORCE
	$(stamp)

$(BUILD_DIR)/%/route.stamp: $(BUILD_DIR)/%/5_cts.odb flow/route.tcl flow/block_antennas.tcl flow/antenna_check.tcl $(COMMON_FLOW) $(STAGE_READS) FORCE
	$(stamp)

$(BUILD_DIR)/%/final.stamp: $(BUILD_DIR)/%/6_route.odb flow/final.tcl flow/gds.py $(COMMON_FLOW) $(STAGE_READS) $$(LEVEL_LAYOUTS_$$*) FORCE
	$(stamp)

$(BUILD_DIR)/%/eco.stamp: $(BUILD_DIR)/%/6_route.odb flow/eco.tcl $(COMMON_FLOW) $(STAGE_READS) FORCE
	$(stamp)

$(BUILD_DIR)/%/1_floorplan.odb: $(BUILD_DIR)/%/floorplan.stamp
	$(call layout,floorplan)

$(BUILD_DIR)/%/2_scan.odb: $(BUILD_DIR)/%/scan.stamp
	$(call layout,scan)

$(BUILD_DIR)/%/3_pdn.odb: $(BUILD_DIR)/%/pdn.stamp
	$(call layout,pdn)

$(BUILD_DIR)/%/4_place.odb: $(BUILD_DIR)/%/place.stamp
	$(call layout,place)

$(BUILD_DIR)/%/4_place.def: $(BUILD_DIR)/%/4_place.odb
	@test -s $@

$(BUILD_DIR)/%/5_cts.odb: $(BUILD_DIR)/%/cts.stamp
	$(call layout,cts)

$(BUILD_DIR)/%/6_route.odb: $(BUILD_DIR)/%/route.stamp
	$(call layout,route)

$(BUILD_DIR)/%/final.def: $(BUILD_DIR)/%/final.stamp
	$(call layout,final)
	$(PYTHON_EXE) flow/gds.py $* $(@D) > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }

$(BUILD_DIR)/%/7_eco.odb: $(BUILD_DIR)/%/eco.stamp
	$(call layout,eco)

endif

# abstract and timing views, one corner a session
$(BUILD_DIR)/%/views.done: $(BUILD_DIR)/%/final.def flow/views.tcl $(TYPICAL_SRAM_LIBS)
	LEVEL=$* CORNER=slow $(PNR_RUN) flow/views.tcl > $(@D)/views_slow.log 2>&1 || { tail -20 $(@D)/views_slow.log; exit 1; }
	LEVEL=$* CORNER=typ $(PNR_RUN) flow/views.tcl > $(@D)/views_typ.log 2>&1 || { tail -20 $(@D)/views_typ.log; exit 1; }
	LEVEL=$* CORNER=fast $(PNR_RUN) flow/views.tcl > $(@D)/views_fast.log 2>&1 || { tail -20 $(@D)/views_fast.log; exit 1; }
	@touch $@

$(SLICE_VIEWS): $(BUILD_DIR)/fe_slice/views.done
	@test -s $@

# hand-off views of both levels, from their final databases, into build/LEVEL/handoff
HANDOFF_LEVELS := fe_slice maduraite_fe
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist
handoff_files = $(1).gds $(1).lef $(1).v $(1)_power.v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(BUILD_DIR)/$(level)/handoff/manifest.txt)

# abstract, timing models, parasitics and the netlists that name their nets, one corner a session
$(BUILD_DIR)/%/handoff/views.done: $(BUILD_DIR)/%/final.def flow/views.tcl $(TYPICAL_SRAM_LIBS) $$(LEVEL_INPUTS_$$*)
	@mkdir -p $(@D)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "views of $* at $$corner"; \
	  LEVEL=$* CORNER=$$corner HANDOFF_DIR=$(@D) $(PNR_RUN) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@touch $@

# the merged layout as the flow wrote it
$(BUILD_DIR)/%/handoff/layout.done: $(BUILD_DIR)/%/final.def
	@mkdir -p $(@D)
	cp $(<D)/$*.gds $(@D)/$*.gds
	@touch $@

# each mode's constraints with the port budgets resolved on this layout
$(BUILD_DIR)/%/handoff/constraints.done: $(BUILD_DIR)/%/handoff/views.done $(BUILD_DIR)/%/handoff/layout.done flow/handoff_sdc.tcl \
  constraints/$$*.sdc $$(foreach mode,$(HANDOFF_MODES),constraints/$$*_$$(mode).sdc)
	@for mode in $(HANDOFF_MODES); do \
	  echo "constraints of $* in $$mode"; \
	  LEVEL=$* MODE=$$mode HANDOFF_DIR=$(@D) sta -no_init -no_splash -exit -threads $(THREADS) flow/handoff_sdc.tcl > $(@D)/sdc_$$mode.log 2>&1 || { tail -20 $(@D)/sdc_$$mode.log; exit 1; }; \
	  grep -q '^create_clock' $(@D)/$*_$$mode.sdc || { echo "$(@D)/$*_$$mode.sdc has no clock"; exit 1; }; \
	done
	@touch $@

$(BUILD_DIR)/%/handoff/manifest.txt: $(BUILD_DIR)/%/handoff/views.done $(BUILD_DIR)/%/handoff/layout.done $(BUILD_DIR)/%/handoff/constraints.done
	@cd $(@D) && for file in $(call handoff_files,$*); do test -s $$file || { echo "hand-off view $$file is missing"; exit 1; }; done
	cd $(@D) && sha256sum $(call handoff_files,$*) > manifest.txt.new && mv manifest.txt.new manifest.txt
	@echo "hand-off views of $* in $(@D)"

$(BUILD_DIR)/fe_slice/fe_slice.gds: $(BUILD_DIR)/fe_slice/final.def
	@test -s $@

clean-level:
	rm -rf $(OUT)

FORCE:

# equivalence of the last netlist of the flow to the RTL
EQUIVALENCE_NETLIST ?= $(OUT)/final.v
equivalence: $(EQUIVALENCE_NETLIST)
	$(call equivalence,$(LEVEL),$(EQUIVALENCE_NETLIST))

include eco/eco.mk
