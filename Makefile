# Glauconite-ACM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

# Machine
THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ROOT := $(CURDIR)

# Threshold flavours
# Synthesis and layout take the same flavours, so that repair never adds a flavour
# that the netlist was not built from.
VT_FLAVOURS ?= R L

# Cell libraries
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach flavour,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_$(1)_nldm_211120.lib.gz)
SRAM_MASTERS = fakeram_256x64 fakeram_32x46
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(LIB_DIR)/$(master).lib)
LIBS_SS = $(call cell_libs,SS) $(SRAM_LIBS)
LIBS_FF = $(call cell_libs,FF) $(SRAM_LIBS)
LIBS_TT = $(call cell_libs,TT) $(SRAM_LIBS)

# Physical views
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)

# Sources
RTL = rtl/acm_pkg.sv $(filter-out rtl/acm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SCAN_SWAP ?= $(wildcard flow/scan_swap.tcl)
SCAN_STITCH ?= $(wildcard flow/scan_stitch.tcl)

# Slice abstract
SLICE = $(BUILD)/acm_slice
SLICE_VIEWS = $(SLICE)/acm_slice.lef $(SLICE)/acm_slice_SS.lib $(SLICE)/acm_slice_TT.lib $(SLICE)/acm_slice_FF.lib

include tools/flow.mk

.PHONY: all place slice top synth floorplan pdn abstract pictures equiv clean-slice clean-top FORCE
all: place
place: $(SLICE)/4_place.def $(BUILD)/acm_top/4_place.def pictures
slice: $(SLICE)/4_place.def $(SLICE_VIEWS) $(SLICE)/4_place.png
top: $(BUILD)/acm_top/4_place.def $(BUILD)/acm_top/4_place.png $(BUILD)/acm_top/bumps.toml
synth: $(SLICE)/1_synth.v $(BUILD)/acm_top/1_synth.v
floorplan: $(SLICE)/2_floorplan.odb $(BUILD)/acm_top/2_floorplan.odb
pdn: $(SLICE)/3_pdn.odb $(BUILD)/acm_top/3_pdn.odb
abstract: $(SLICE_VIEWS)
pictures: $(SLICE)/4_place.png $(BUILD)/acm_top/4_place.png
equiv: $(SLICE)/1_synth.equiv $(BUILD)/acm_top/1_synth.equiv
FORCE:

# Refresh a stamp only when its inputs change
# A stamp holds the names and sha256 sums of a stage's inputs and the settings that reach the
# tools, so a stage is redone when their content changes and never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2) ; sha256sum $(1) ; } > $@.new
	@if cmp -s $@.new $@ ; then rm -f $@.new ; \
	 else mv $@.new $@ ; echo "make: inputs of $(notdir $(basename $@)) changed" ; fi
endef

# Stages of one level
# $(1) is the level. Every layout stage also reads the level's LAYOUT_INPUTS.
define level_stages
$(BUILD)/$(1)/1_synth.sha: $$(SYNTH_INPUTS_$(1)) FORCE
	$$(call stamp,$$(SYNTH_INPUTS_$(1)),$(1) $$(VT_FLAVOURS))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha
	@echo "make: synthesis of $(1)"
	@$$(call synthesize,$(1))

FLOORPLAN_SCRIPTS_$(1) = flow/floorplan.tcl flow/floorplan_$(1).tcl flow/macros.tcl flow/pins.tcl $$(SCAN_SWAP)
$(BUILD)/$(1)/2_floorplan.sha: $(BUILD)/$(1)/1_synth.v $$(LAYOUT_INPUTS_$(1)) $$(FLOORPLAN_SCRIPTS_$(1)) FORCE
	$$(call stamp,$(BUILD)/$(1)/1_synth.v $$(LAYOUT_INPUTS_$(1)) $$(FLOORPLAN_SCRIPTS_$(1)),$$(VT_FLAVOURS) swap=$$(SCAN_SWAP))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sha
	@echo "make: floorplan of $(1)"
	@$$(call layout,$(1),floorplan,NETLIST=$(ROOT)/$(BUILD)/$(1)/1_synth.v,2_floorplan)

$(BUILD)/$(1)/3_pdn.sha: $(BUILD)/$(1)/2_floorplan.odb $$(LAYOUT_INPUTS_$(1)) flow/pdn.tcl flow/pdn_$(1).tcl flow/bumps.tcl FORCE
	$$(call stamp,$(BUILD)/$(1)/2_floorplan.odb $$(LAYOUT_INPUTS_$(1)) flow/pdn.tcl flow/pdn_$(1).tcl flow/bumps.tcl,$$(VT_FLAVOURS))
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.sha
	@echo "make: power grid of $(1)"
	@$$(call layout,$(1),pdn,DB_IN=$(ROOT)/$(BUILD)/$(1)/2_floorplan.odb,3_pdn)

$(BUILD)/$(1)/4_place.sha: $(BUILD)/$(1)/3_pdn.odb $$(LAYOUT_INPUTS_$(1)) flow/place.tcl $$(SCAN_STITCH) FORCE
	$$(call stamp,$(BUILD)/$(1)/3_pdn.odb $$(LAYOUT_INPUTS_$(1)) flow/place.tcl $$(SCAN_STITCH),$$(VT_FLAVOURS) stitch=$$(SCAN_STITCH))
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.sha
	@echo "make: placement of $(1)"
	@$$(call layout,$(1),place,DB_IN=$(ROOT)/$(BUILD)/$(1)/3_pdn.odb,4_place)
$(BUILD)/$(1)/4_place.def: $(BUILD)/$(1)/4_place.odb
	@test -s $$@

$(BUILD)/$(1)/4_place.png: $(BUILD)/$(1)/4_place.def flow/picture.tcl
	@echo "make: picture of $(1)"
	@cd $(BUILD)/$(1) && QT_QPA_PLATFORM=offscreen LEFS="$$(LEFS_$(1))" DEF=4_place.def \
	  IMAGE=4_place.png openroad -no_init -no_splash -exit $(ROOT)/flow/picture.tcl > 4_picture.log 2>&1
endef

# Level inputs
SYNTH_INPUTS_acm_slice = $(RTL) constraints/acm_slice.sdc tools/synth.tcl tools/flow.mk
SYNTH_INPUTS_acm_top = $(RTL) constraints/acm_top.sdc tools/synth.tcl tools/flow.mk $(SLICE)/acm_slice_SS.lib
LAYOUT_INPUTS_acm_slice = constraints/acm_slice.sdc flow/load.tcl flow/settings_slice.tcl tools/flow.mk
LAYOUT_INPUTS_acm_top = constraints/acm_top.sdc flow/load.tcl flow/settings_top.tcl tools/flow.mk $(SLICE_VIEWS)
SETTINGS_acm_slice = flow/settings_slice.tcl
SETTINGS_acm_top = flow/settings_top.tcl
MACRO_LEFS_acm_slice = $(SRAM_LEFS)
MACRO_LEFS_acm_top = $(SRAM_LEFS) $(ROOT)/$(SLICE)/acm_slice.lef
MACRO_LIBS_SS_acm_slice =
MACRO_LIBS_TT_acm_slice =
MACRO_LIBS_FF_acm_slice =
MACRO_LIBS_SS_acm_top = $(ROOT)/$(SLICE)/acm_slice_SS.lib
MACRO_LIBS_TT_acm_top = $(ROOT)/$(SLICE)/acm_slice_TT.lib
MACRO_LIBS_FF_acm_top = $(ROOT)/$(SLICE)/acm_slice_FF.lib
LEFS_acm_slice = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_acm_slice)
LEFS_acm_top = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_acm_top)

$(foreach level,acm_slice acm_top,$(eval $(call level_stages,$(level))))

# Slice abstract
# Each view is written in a session of its own, one corner loaded, from the constraints
# without the drivers of the inputs.
$(SLICE)/5_abstract.sha: $(SLICE)/4_place.odb $(LAYOUT_INPUTS_acm_slice) flow/abstract.tcl FORCE
	$(call stamp,$(SLICE)/4_place.odb $(LAYOUT_INPUTS_acm_slice) flow/abstract.tcl,$(VT_FLAVOURS))
$(SLICE)/acm_slice.lef: $(SLICE)/5_abstract.sha
	@echo "make: abstract of acm_slice"
	@$(call layout,acm_slice,abstract,DB_IN=$(ROOT)/$(SLICE)/4_place.odb VIEW=lef SDC_FOR_VIEWS=1,5_abstract_lef)
$(SLICE)/acm_slice_SS.lib: $(SLICE)/5_abstract.sha
	@echo "make: slow timing view of acm_slice"
	@$(call layout,acm_slice,abstract,DB_IN=$(ROOT)/$(SLICE)/4_place.odb VIEW=SS SDC_FOR_VIEWS=1,5_abstract_SS)
$(SLICE)/acm_slice_TT.lib: $(SLICE)/5_abstract.sha
	@echo "make: typical timing view of acm_slice"
	@$(call layout,acm_slice,abstract,DB_IN=$(ROOT)/$(SLICE)/4_place.odb VIEW=TT CORNER=TT SDC_FOR_VIEWS=1,5_abstract_TT)
$(SLICE)/acm_slice_FF.lib: $(SLICE)/5_abstract.sha
	@echo "make: fast timing view of acm_slice"
	@$(call layout,acm_slice,abstract,DB_IN=$(ROOT)/$(SLICE)/4_place.odb VIEW=FF CORNER=FF SDC_FOR_VIEWS=1,5_abstract_FF)

# Prove the synthesized netlists
$(BUILD)/%/1_synth.equiv: $(BUILD)/%/1_synth.v
	@echo "make: equivalence of $*"
	@$(call equivalence,$*)
	@tail -1 $(BUILD)/$*/equiv.log > $@

# Bump sources for sign-off
$(BUILD)/acm_top/bumps.toml: $(BUILD)/acm_top/3_pdn.odb
	@test -s $@

clean-slice:
	rm -rf $(SLICE)
clean-top:
	rm -rf $(BUILD)/acm_top
