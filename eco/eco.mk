# A metal-only change of a release's routed databases. The design's own RTL, scripts and layouts stay those of
# the release and are rebuilt as they are. The change lives in a folder of its own, ECO_CHANGE: the change of
# RTL and bench as rtl.patch and tb.patch, which are applied to a copy, each level's list of spare cells and
# edits as LEVEL.tcl, which eco/patch.tcl makes on the routed database, and base_layouts.txt, the SHA-256 of
# the release's final layouts. Release 1.3.1 was made so from release 1.3 at commit 69941aa, where its files
# stand in eco/. The same files are kept in eco/release_1_3_1 for reference; they fit release 1.3's sources and
# layouts only, so no target of this tree reads them. No change of the current design is defined yet, so these
# targets stop until ECO_CHANGE holds one.
ECO_CHANGE ?= eco/change
ECO_CHANGE_FILES := $(addprefix $(ECO_CHANGE)/,rtl.patch tb.patch fe_slice.tcl maduraite_fe.tcl base_layouts.txt)
ECO_BUILD := $(BUILD_DIR)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_LEVELS := fe_slice maduraite_fe
ECO_RTL_fe_slice = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_fe_slice))
ECO_RTL_maduraite_fe = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_maduraite_fe))
ECO_LIBS := $(addprefix $(ECO_BUILD)/lib/,$(notdir $(SRAM_LIBS) $(TYPICAL_SRAM_LIBS)))
eco_each = $(foreach level,$(ECO_LEVELS),$(ECO_BUILD)/$(level)/$(1))

.PHONY: eco-change eco-layout eco-source eco-base eco-base-check eco-base-record
eco-layout: $(call eco_each,final.def) $(ECO_BUILD)/fe_slice/views.done
eco-source: $(ECO_SOURCE)/patched

# every file of the change must be there
eco-change:
	@missing=0; for file in $(ECO_CHANGE_FILES); do \
	  [ -f $$file ] || { echo "FAIL metal change: $$file is missing"; missing=1; }; \
	done; exit $$missing

# RTL and bench with the change
$(ECO_SOURCE)/source.stamp: $(ECO_CHANGE)/rtl.patch $(ECO_CHANGE)/tb.patch $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) FORCE
	$(stamp)

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/source.stamp
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	patch -s -d $(ECO_SOURCE) -p1 < $(ECO_CHANGE)/rtl.patch
	patch -s -d $(ECO_SOURCE) -p1 < $(ECO_CHANGE)/tb.patch
	touch $@

$(ECO_LIBS): $(ECO_BUILD)/lib/%: $(BUILD_DIR)/lib/%
	@mkdir -p $(@D)
	cp $< $@

# the changed RTL, synthesized as the release's, for equivalence
$(call eco_each,synth.v): $(ECO_BUILD)/%/synth.v: $(ECO_SOURCE)/patched $(ECO_LIBS) tools/synth.tcl tools/tools.mk \
  constraints/%_func.sdc constraints/%.sdc
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO_BUILD) $(SYNTH_RUN) $* $(@D) $(ECO_RTL_$*) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# the base: the release's final database, rebuilt from this checkout
eco-base: $(BUILD_DIR)/fe_slice/final.def $(BUILD_DIR)/fe_slice/views.done $(BUILD_DIR)/maduraite_fe/final.def

$(call eco_each,base.odb): $(ECO_BUILD)/%/base.odb: $(BUILD_DIR)/%/final.def
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/$*/final.odb $@

# The base must be the release's own layout. base_layouts.txt holds the SHA-256 of its final DEFs, as
# eco-base-record writes it from the release run.
eco-base-check: eco-change eco-base
	@for file in fe_slice/final.def maduraite_fe/final.def; do \
	  sum=$$(awk -v file=$$file '$$1 == file { print $$2 }' $(ECO_CHANGE)/base_layouts.txt); \
	  if [ -n "$$sum" ] && [ "$$(sha256sum $(BUILD_DIR)/$$file | cut -d' ' -f1)" = "$$sum" ]; then \
	    echo "base $$file: the release's layout"; \
	  else echo "FAIL base $$file is not the release's layout"; exit 1; fi; \
	done

eco-base-record: eco-base
	@mkdir -p $(ECO_CHANGE)
	{ echo "# SHA-256 of the release's final layouts, written by make eco-base-record from its release run"; \
	  for file in fe_slice/final.def maduraite_fe/final.def; do echo "$$file $$(sha256sum $(BUILD_DIR)/$$file | cut -d' ' -f1)"; done; \
	} > $(ECO_CHANGE)/base_layouts.txt

# the patch on each level's base, then the final netlist, parasitics and GDS
$(call eco_each,7_patch.odb): $(ECO_BUILD)/%/7_patch.odb: $(ECO_BUILD)/%/base.odb eco/patch.tcl eco/patch_edits.tcl \
  $(ECO_CHANGE)/%.tcl flow/load.tcl flow/%.tcl $(ECO_LIBS)
	BUILD_DIR=$(ECO_BUILD) ECO_CHANGE=$(ECO_CHANGE) LEVEL=$* $(PNR_RUN) eco/patch.tcl > $(@D)/patch.log 2>&1 || { tail -30 $(@D)/patch.log; exit 1; }

$(ECO_BUILD)/maduraite_fe/7_patch.odb: $(ECO_BUILD)/fe_slice/views.done

$(call eco_each,final.def): $(ECO_BUILD)/%/final.def: $(ECO_BUILD)/%/7_patch.odb flow/final.tcl flow/gds.py
	BUILD_DIR=$(ECO_BUILD) FINAL_INPUT=7_patch.odb LEVEL=$* $(PNR_RUN) flow/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -30 $(@D)/final.log; exit 1; }
	$(PYTHON_EXE) flow/gds.py $* $(@D) > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }

$(ECO_BUILD)/maduraite_fe/final.def: $(ECO_BUILD)/fe_slice/final.def

$(ECO_BUILD)/fe_slice/views.done: $(ECO_BUILD)/fe_slice/final.def flow/views.tcl $(ECO_LIBS)
	@for corner in slow typ fast; do \
	  BUILD_DIR=$(ECO_BUILD) LEVEL=fe_slice CORNER=$$corner $(PNR_RUN) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@touch $@

# the masks that the change touches, against the base
.PHONY: eco-masks
eco-masks: $(call eco_each,final.def)
	@for level in $(ECO_LEVELS); do \
	  echo "$$level:"; \
	  $(PYTHON_EXE) scripts/mask_diff.py $(BUILD_DIR)/$$level/final.def $(ECO_BUILD)/$$level/final.def $(KIT_LEFS) || exit 1; \
	done

# hand-off of the changed layouts, with the changed bench, as the release's are made; the flow's stage rules
# are left out there, or a nested make would build the release again over the changed layouts
ECO_HANDOFF_TARGETS := handoff handoff-check mbist-sim power-corners integration-tables
ECO_HANDOFF_VARS = BUILD_DIR=$(ECO_BUILD) BENCH_DESIGN=designs/maduraite_fe_eco.json \
  MBIST_BENCH='$(ECO_SOURCE)/tb/fe_ref_model.sv $(ECO_SOURCE)/tb/fe_tb.sv' \
  SIGNOFF_OUT_fe_slice=build/signoff/fe_slice_eco SIGNOFF_OUT_maduraite_fe=build/signoff/maduraite_fe_eco \
  FLOW_FROZEN=1 $(foreach level,$(ECO_LEVELS),SPARE_IN_USE_$(level)='--in-use $(ECO_CHANGE)/$(level).tcl')

.PHONY: $(addprefix eco-,$(ECO_HANDOFF_TARGETS))
$(addprefix eco-,$(ECO_HANDOFF_TARGETS)): eco-%: eco-change eco-layout eco-source
	$(MAKE) --no-print-directory $(ECO_HANDOFF_VARS) $*
