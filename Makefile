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
# Synthesis and layout take the same flavours, so that repair never adds a flavour that the
# netlist was not built from. The clock tree's buffers and gates alone also take CLOCK_FLAVOURS:
# SLVT cuts each stage of the tree by about 15% at SS, for a leakage that is small beside the
# tree's switching power.
VT_FLAVOURS ?= R L
CLOCK_FLAVOURS ?= SL
LAYOUT_FLAVOURS = $(VT_FLAVOURS) $(CLOCK_FLAVOURS)

# Cell libraries
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach flavour,$(LAYOUT_FLAVOURS),\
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
CELL_LEFS = $(foreach flavour,$(LAYOUT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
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
	$$(call stamp,$(BUILD)/$(1)/1_synth.v $$(LAYOUT_INPUTS_$(1)) $$(FLOORPLAN_SCRIPTS_$(1)),$$(LAYOUT_FLAVOURS) swap=$$(SCAN_SWAP))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sha
	@echo "make: floorplan of $(1)"
	@$$(call layout,$(1),floorplan,NETLIST=$(ROOT)/$(BUILD)/$(1)/1_synth.v,2_floorplan)

$(BUILD)/$(1)/3_pdn.sha: $(BUILD)/$(1)/2_floorplan.odb $$(LAYOUT_INPUTS_$(1)) flow/pdn.tcl flow/pdn_$(1).tcl flow/bumps.tcl FORCE
	$$(call stamp,$(BUILD)/$(1)/2_floorplan.odb $$(LAYOUT_INPUTS_$(1)) flow/pdn.tcl flow/pdn_$(1).tcl flow/bumps.tcl,$$(LAYOUT_FLAVOURS))
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.sha
	@echo "make: power grid of $(1)"
	@$$(call layout,$(1),pdn,DB_IN=$(ROOT)/$(BUILD)/$(1)/2_floorplan.odb,3_pdn)

$(BUILD)/$(1)/4_place.sha: $(BUILD)/$(1)/3_pdn.odb $$(LAYOUT_INPUTS_$(1)) flow/place.tcl tools/hooks/place.tcl $$(SCAN_STITCH) FORCE
	$$(call stamp,$(BUILD)/$(1)/3_pdn.odb $$(LAYOUT_INPUTS_$(1)) flow/place.tcl tools/hooks/place.tcl $$(SCAN_STITCH),$$(LAYOUT_FLAVOURS) stitch=$$(SCAN_STITCH))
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

# Clock tree, routing and GDS of one level
# $(1) is the level. The clock tree and routing sessions load the slow and fast corners
# together, so that setup and hold are repaired at both.
# The top's tree meets the mean of the slice's flops, which the slice's own clock report gives.
# The top's tree stage also stitches its scan chains again, by clock leaf.
CTS_INPUTS_acm_slice =
CTS_INPUTS_acm_top = $(SLICE)/clock_balance_SS.txt flow/scan_restitch.tcl flow/scan_clock.tcl
REPAIR_CORNERS = SS FF
CELL_GDS = $(foreach flavour,$(LAYOUT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_acm_slice = $(CELL_GDS)
GDS_acm_top = $(CELL_GDS) $(ROOT)/$(SLICE)/6_final.gds

# The top's GDS names the slice's by its full path
$(ROOT)/$(SLICE)/6_final.gds: $(SLICE)/6_final.gds
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

define routed_stages
$(BUILD)/$(1)/5_cts.sha: $(BUILD)/$(1)/4_place.odb $$(LAYOUT_INPUTS_$(1)) $$(CTS_INPUTS_$(1)) flow/cts.tcl flow/report.tcl tools/hooks/cts.tcl FORCE
	$$(call stamp,$(BUILD)/$(1)/4_place.odb $$(LAYOUT_INPUTS_$(1)) $$(CTS_INPUTS_$(1)) flow/cts.tcl flow/report.tcl tools/hooks/cts.tcl,$$(LAYOUT_FLAVOURS) $$(REPAIR_CORNERS))
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.sha
	@echo "make: clock tree of $(1)"
	@$$(call layout,$(1),cts,DB_IN=$(ROOT)/$(BUILD)/$(1)/4_place.odb CORNERS="$$(REPAIR_CORNERS)" BLOCK_CLOCKS=$(ROOT)/$(SLICE)/clock_balance_SS.txt,5_cts)

$(BUILD)/$(1)/6_route.sha: $(BUILD)/$(1)/5_cts.odb $$(LAYOUT_INPUTS_$(1)) flow/route.tcl flow/report.tcl FORCE
	$$(call stamp,$(BUILD)/$(1)/5_cts.odb $$(LAYOUT_INPUTS_$(1)) flow/route.tcl flow/report.tcl,$$(LAYOUT_FLAVOURS) $$(REPAIR_CORNERS))
$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.sha
	@echo "make: routing of $(1)"
	@$$(call layout,$(1),route,DB_IN=$(ROOT)/$(BUILD)/$(1)/5_cts.odb CORNERS="$$(REPAIR_CORNERS)",6_route)
$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/6_route.odb
	@test -s $$@

$(BUILD)/$(1)/6_gds.sha: $(BUILD)/$(1)/6_final.def flow/gds.py $$(GDS_$(1)) FORCE
	$$(call stamp,$(BUILD)/$(1)/6_final.def flow/gds.py $$(GDS_$(1)),$$(LAYOUT_FLAVOURS))
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_gds.sha
	@echo "make: GDS of $(1)"
	@cd $(BUILD)/$(1) && klayout -zz -r $(ROOT)/flow/gds.py -rd top=$(1) -rd def_file=6_final.def \
	  -rd lefs="$$(LEFS_$(1))" -rd gds_in="$$(GDS_$(1))" -rd tech=$(KLAYOUT_TECH) -rd gds=6_final.gds \
	  > 6_gds.log 2>&1 || { tail -20 6_gds.log ; exit 1 ; }

$(BUILD)/$(1)/6_final.png: $(BUILD)/$(1)/6_final.def flow/picture.tcl
	@echo "make: routed picture of $(1)"
	@cd $(BUILD)/$(1) && QT_QPA_PLATFORM=offscreen LEFS="$$(LEFS_$(1))" DEF=6_final.def \
	  IMAGE=6_final.png openroad -no_init -no_splash -exit $(ROOT)/flow/picture.tcl > 6_picture.log 2>&1
endef

$(foreach level,acm_slice acm_top,$(eval $(call routed_stages,$(level))))

.PHONY: cts route gds slice-routed top-cts top-route top-routed
cts: $(SLICE)/5_cts.odb
route: $(SLICE)/6_route.odb
gds: $(SLICE)/6_final.gds
slice-routed: $(SLICE)/6_final.gds $(SLICE)/6_final.png $(SLICE_VIEWS)
top-cts: $(BUILD)/acm_top/5_cts.odb
top-route: $(BUILD)/acm_top/6_route.odb
top-routed: $(BUILD)/acm_top/6_final.gds $(BUILD)/acm_top/6_final.png

# Slice abstract
# Each view is written from the routed slice in a session of its own, one corner loaded, from
# the constraints without the drivers of the inputs.
$(SLICE)/5_abstract.sha: $(SLICE)/6_route.odb $(SLICE)/6_final.spef $(LAYOUT_INPUTS_acm_slice) flow/abstract.tcl FORCE
	$(call stamp,$(SLICE)/6_route.odb $(SLICE)/6_final.spef $(LAYOUT_INPUTS_acm_slice) flow/abstract.tcl,$(LAYOUT_FLAVOURS))
$(SLICE)/acm_slice.lef: $(SLICE)/5_abstract.sha
	@echo "make: abstract of acm_slice"
	@$(call layout,acm_slice,abstract,DB_IN=$(ROOT)/$(SLICE)/6_route.odb SPEF=$(ROOT)/$(SLICE)/6_final.spef VIEW=lef SDC_FOR_VIEWS=1,5_abstract_lef)
$(SLICE)/acm_slice_SS.lib: $(SLICE)/5_abstract.sha
	@echo "make: slow timing view of acm_slice"
	@$(call layout,acm_slice,abstract,DB_IN=$(ROOT)/$(SLICE)/6_route.odb SPEF=$(ROOT)/$(SLICE)/6_final.spef VIEW=SS SDC_FOR_VIEWS=1,5_abstract_SS)
$(SLICE)/acm_slice_TT.lib: $(SLICE)/5_abstract.sha
	@echo "make: typical timing view of acm_slice"
	@$(call layout,acm_slice,abstract,DB_IN=$(ROOT)/$(SLICE)/6_route.odb SPEF=$(ROOT)/$(SLICE)/6_final.spef VIEW=TT CORNER=TT SDC_FOR_VIEWS=1,5_abstract_TT)
$(SLICE)/acm_slice_FF.lib: $(SLICE)/5_abstract.sha
	@echo "make: fast timing view of acm_slice"
	@$(call layout,acm_slice,abstract,DB_IN=$(ROOT)/$(SLICE)/6_route.odb SPEF=$(ROOT)/$(SLICE)/6_final.spef VIEW=FF CORNER=FF SDC_FOR_VIEWS=1,5_abstract_FF)

# Clock balance
# Each corner is measured in a session of its own, from the routed level and its extracted
# wires, and written to clock_balance_CORNER.txt in the level's folder.
BALANCE_CORNERS = SS TT FF
define clock_balance
$(BUILD)/$(1)/clock_balance_%.txt: $(BUILD)/$(1)/6_route.odb $(BUILD)/$(1)/6_final.spef flow/clock_balance.tcl $(2)
	@echo "make: clock balance of $(1) at $$*"
	@$$(call layout,$(1),clock_balance,DB_IN=$(ROOT)/$(BUILD)/$(1)/6_route.odb SPEF=$(ROOT)/$(BUILD)/$(1)/6_final.spef CORNER=$$* BLOCK_CLOCKS=$(ROOT)/$(SLICE)/clock_balance_$$*.txt,7_clock_balance_$$*)
endef
$(eval $(call clock_balance,acm_slice,))
$(eval $(call clock_balance,acm_top,$(SLICE)/clock_balance_%.txt))
.PHONY: clock-balance
clock-balance: $(foreach level,acm_slice acm_top,$(foreach corner,$(BALANCE_CORNERS),$(BUILD)/$(level)/clock_balance_$(corner).txt))

# Hold buffers by source
# Each hold buffer counts under the startpoint of the worst hold path through it at FF, from the
# routed level and its extracted wires.
$(BUILD)/%/hold_sources_FF.txt: $(BUILD)/%/6_route.odb $(BUILD)/%/6_final.spef flow/hold_sources.tcl
	@echo "make: hold buffers of $* by source"
	@$(call layout,$*,hold_sources,DB_IN=$(ROOT)/$(BUILD)/$*/6_route.odb SPEF=$(ROOT)/$(BUILD)/$*/6_final.spef CORNER=FF REPORT=hold_sources_FF.txt,7_hold_sources)
.PHONY: hold-sources
hold-sources: $(BUILD)/acm_slice/hold_sources_FF.txt $(BUILD)/acm_top/hold_sources_FF.txt

# Routed timing at another period
# Times the routed levels of BUILD with the constraints in PERIOD_SDC_DIR, setup at SS and hold
# at FF, at each level and flat, and sorts each failing endpoint by unit and by cause. BUILD may
# hold another commit's build, whose stages are read and never rebuilt. PERIOD_SDC_COMMIT takes
# the constraints of a commit in place of the checkout's.
PERIOD_SDC_COMMIT ?=
PERIOD_NAME ?= $(if $(PERIOD_SDC_COMMIT),$(PERIOD_SDC_COMMIT),checkout)
PERIOD_OUT = $(BUILD)/period_$(PERIOD_NAME)
PERIOD_SDC_DIR = $(if $(PERIOD_SDC_COMMIT),$(PERIOD_OUT)/constraints,constraints)
PERIOD_CLASSES = python3 scripts/endpoint_classes.py --macro acm_slice
period_level = test -s $(BUILD)/$(1)/6_route.odb -a -s $(BUILD)/$(1)/6_final.spef \
  || { echo "make: no routed $(1) in $(BUILD)" ; exit 1 ; } ; \
  $(call layout,$(1),period_timing,DB_IN=$(ROOT)/$(BUILD)/$(1)/6_route.odb SPEF=$(ROOT)/$(BUILD)/$(1)/6_final.spef \
    CORNER=$(2) SDC=$(ROOT)/$(PERIOD_SDC_DIR)/$(1).sdc REPORT=$(ROOT)/$(PERIOD_OUT)/$(1)_$(2),8_period_$(2)) ; \
  cd $(ROOT) && $(PERIOD_CLASSES) $(PERIOD_OUT)/$(1)_$(2).json --title "$(1) at $(2), constraints $(PERIOD_NAME)" \
    -o $(PERIOD_OUT)/$(1)_$(2)_classes.txt > /dev/null
.PHONY: period-timing
period-timing:
	@echo "make: routed timing of $(BUILD) with the constraints of $(PERIOD_NAME)"
	@rm -rf $(PERIOD_OUT) && mkdir -p $(PERIOD_OUT) $(PERIOD_SDC_DIR)
	@$(if $(PERIOD_SDC_COMMIT),for level in acm_slice acm_top ; do \
	  git show $(PERIOD_SDC_COMMIT):constraints/$$level.sdc > $(PERIOD_SDC_DIR)/$$level.sdc ; done)
	@( $(call period_level,acm_slice,SS) ) & slice_setup=$$! ; ( $(call period_level,acm_slice,FF) ) & slice_hold=$$! ; \
	  ( $(call period_level,acm_top,SS) ) & top_setup=$$! ; ( $(call period_level,acm_top,FF) ) & top_hold=$$! ; \
	  status=0 ; for job in $$slice_setup $$slice_hold $$top_setup $$top_hold ; do wait $$job || status=1 ; done ; \
	  exit $$status
	@$(MAKE) --no-print-directory CHECKS=$(PERIOD_OUT) FLAT_SDC=$(PERIOD_SDC_DIR)/acm_top.sdc \
	  FLAT_EXTRA=flow/failing_paths.tcl flat-timing > $(PERIOD_OUT)/flat.log 2>&1 || true
	@for corner in SS FF ; do test -s $(PERIOD_OUT)/flat_timing/$$corner.rpt -a -s $(PERIOD_OUT)/flat_timing/$$corner.json \
	  || { echo "make: flat timing wrote no report at $$corner, see $(PERIOD_OUT)/flat.log" ; exit 1 ; } ; \
	  $(PERIOD_CLASSES) --depth 3 $(PERIOD_OUT)/flat_timing/$$corner.json --title "flat at $$corner, constraints $(PERIOD_NAME)" \
	    -o $(PERIOD_OUT)/flat_$${corner}_classes.txt > /dev/null ; done
	@grep -h 'wns\|tns' $(PERIOD_OUT)/acm_*_[SF][SF].txt | paste - - | sed 's/^/period_timing: /' ; \
	  grep -h 'flat_timing: .* worst' $(PERIOD_OUT)/flat.log || true
	@grep -H -A7 '^class' $(PERIOD_OUT)/*_classes.txt | grep -v ' 0  *0.0  *0.0$$' || true

# Threshold flavours by unit
# Counts each level's routed cells by unit and flavour. Like period-timing it reads the layouts of
# BUILD as they are and rebuilds nothing.
.PHONY: vt-share
vt-share:
	@$(foreach level,acm_slice acm_top,test -s $(BUILD)/$(level)/6_final.def || { echo "make: no routed $(level) in $(BUILD)" ; exit 1 ; } ; \
	  ( $(call layout,$(level),vt_share,DEF_IN=$(ROOT)/$(BUILD)/$(level)/6_final.def REPORT=vt_share.txt,7_vt_share) ) ; \
	  cat $(BUILD)/$(level)/vt_share.txt ; )

# Prove the synthesized netlists
$(BUILD)/%/1_synth.equiv: $(BUILD)/%/1_synth.v
	@echo "make: equivalence of $*"
	@$(call equivalence,$*)
	@tail -1 $(BUILD)/$*/equiv.log > $@

# Bump sources for sign-off
$(BUILD)/acm_top/bumps.toml: $(BUILD)/acm_top/3_pdn.odb
	@test -s $@

# SRAM views for sign-off
# Sign-off takes copies of the SRAM Liberty without their power groups, so that the
# specification's power per macro is counted once.
SRAM_VIEWS = $(foreach master,$(SRAM_MASTERS),$(BUILD)/views/$(master).lib)
.PHONY: sram-views
sram-views: $(SRAM_VIEWS)
$(BUILD)/views/%.lib: $(LIB_DIR)/%.lib scripts/sram_views.py
	@mkdir -p $(@D)
	@python3 scripts/sram_views.py $< $@

# Sign off both levels
# The slice is judged first, since the top's levels check reads the slice's report, and the
# project's own checks follow. SIGNOFF_OPTIONS=--record renews runs/signoff.csv after a change
# that moves the figures, to be committed with it.
SIGNOFF_THREADS ?= 8
SIGNOFF_OPTIONS ?=
SIGNOFF_OUT = $(BUILD)/signoff
signoff_one = echo "make: sign-off of $(1)" ; \
  signoff run signoff/$(1).toml -D build=$(BUILD) -j $(2) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT)/$(1) \
    > $(SIGNOFF_OUT)/$(1).log 2>&1 && code=0 || code=$$? ; tail -1 $(SIGNOFF_OUT)/$(1).log ; exit $$code
.PHONY: signoff
signoff: slice-routed top-routed sram-views
	@mkdir -p $(SIGNOFF_OUT)
	@status=0 ; \
	( $(call signoff_one,acm_slice,$(SIGNOFF_THREADS)) ) || status=1 ; \
	( $(call signoff_one,acm_top,$(SIGNOFF_THREADS)) ) || status=1 ; \
	$(MAKE) --no-print-directory checks BUILD=$(BUILD) TOP_STAGE=6_final || status=1 ; \
	exit $$status

# Metal-only change on spare cells
# A fix to a released top is made on that release's routed top, built from its own commit into
# ECO_BASE, while the checkout holds the changed RTL. ECO_SCRIPT maps the change onto spare
# cells, every changed net is routed in a session that holds all other nets, and the routed nets
# are spliced into the changed layout in ECO. The changed RTL is synthesized for the fix's
# equivalence check. doc/integration.rst says how a fix is written and signed off.
ECO_BASE ?= $(BUILD)/acm_top
ECO = $(BUILD)/acm_top_eco
ECO_SCRIPT ?=
SETTINGS_acm_top_eco = $(SETTINGS_acm_top)
MACRO_LEFS_acm_top_eco = $(MACRO_LEFS_acm_top)
MACRO_LIBS_SS_acm_top_eco = $(MACRO_LIBS_SS_acm_top)
MACRO_LIBS_TT_acm_top_eco = $(MACRO_LIBS_TT_acm_top)
MACRO_LIBS_FF_acm_top_eco = $(MACRO_LIBS_FF_acm_top)
LEFS_acm_top_eco = $(LEFS_acm_top)
GDS_acm_top_eco = $(GDS_acm_top)
ECO_LAYOUT_INPUTS = $(LAYOUT_INPUTS_acm_top) flow/eco.tcl flow/settings_eco.tcl
ECO_ENV = ECO_SETTINGS=$(ROOT)/flow/settings_eco.tcl SDC=$(ROOT)/constraints/acm_top.sdc
ECO_CLOCK_REPORTS = $(foreach corner,SS FF,$(ECO)/7_eco_clocks_base_$(corner).txt $(ECO)/7_eco_clocks_$(corner).txt)

.PHONY: eco eco-script
eco: eco-script $(ECO)/6_final.gds $(ECO)/6_final.v $(ECO)/6_final.spef $(ECO)/1_synth.v $(ECO)/scan_chains.txt \
  $(ECO)/6_final.png $(ECO_CLOCK_REPORTS)
eco-script:
	@test -n "$(ECO_SCRIPT)" || { echo "make: ECO_SCRIPT must name the change's mapping script" ; exit 1 ; }
	@test -s $(ECO_BASE)/6_final.def || { echo "make: no routed base top in $(ECO_BASE)" ; exit 1 ; }

# Synthesize the changed RTL
$(ECO)/1_synth.sha: $(SYNTH_INPUTS_acm_top) FORCE
	$(call stamp,$(SYNTH_INPUTS_acm_top),acm_top $(VT_FLAVOURS))
$(ECO)/1_synth.v: $(ECO)/1_synth.sha
	@echo "make: synthesis of the changed acm_top"
	@$(call synthesize_rtl,acm_top,$(ECO),rtl)

# Make the change on spare cells
$(ECO)/7_eco_change.sha: $(ECO_BASE)/6_final.def $(ECO_SCRIPT) $(ECO_LAYOUT_INPUTS) FORCE
	$(call stamp,$(ECO_BASE)/6_final.def $(ECO_SCRIPT) $(ECO_LAYOUT_INPUTS),)
$(ECO)/7_eco_netlist.def: $(ECO)/7_eco_change.sha
	@echo "make: change of acm_top on spare cells"
	@$(call layout,acm_top_eco,../$(basename $(ECO_SCRIPT)),$(ECO_ENV) BASE_DEF=$(abspath $(ECO_BASE))/6_final.def,7_eco_change)
$(ECO)/7_eco_nets.txt $(ECO)/7_eco_spares.txt: $(ECO)/7_eco_netlist.def
	@test -s $@

# Route the changed nets with every other net held
$(ECO)/7_eco_routed.def: $(ECO)/7_eco_netlist.def $(ECO)/7_eco_nets.txt flow/eco_route.tcl
	@echo "make: routing of the changed nets of acm_top"
	@$(call layout,acm_top_eco,eco_route,$(ECO_ENV),7_eco_route)

# Splice the routed nets into the changed layout
$(ECO)/6_final.def: $(ECO)/7_eco_routed.def scripts/eco_splice.py
	@python3 scripts/eco_splice.py --layout $(ECO)/7_eco_netlist.def --routed $(ECO)/7_eco_routed.def \
	  --nets $(ECO)/7_eco_nets.txt --out $@

# Write the netlist and parasitics of the changed top
$(ECO)/6_route.odb: $(ECO)/6_final.def flow/eco_final.tcl flow/report.tcl
	@echo "make: netlist and parasitics of the changed acm_top"
	@$(call layout,acm_top_eco,eco_final,$(ECO_ENV) CORNERS="$(REPAIR_CORNERS)",7_eco_final)
$(ECO)/6_final.v $(ECO)/6_final.spef: $(ECO)/6_route.odb
	@test -s $@

# Report the new flops' clocks and slack, and their leaves before and after the change
$(ECO)/7_eco_clocks_base_%.txt: $(ECO_BASE)/6_route.odb $(ECO_BASE)/6_final.spef $(ECO)/7_eco_spares.txt flow/eco_clock_report.tcl
	@$(call layout,acm_top_eco,eco_clock_report,$(ECO_ENV) CORNER=$* DB_IN=$(abspath $(ECO_BASE))/6_route.odb \
	  SPEF=$(abspath $(ECO_BASE))/6_final.spef SPARES=7_eco_spares.txt REPORT=$(notdir $@),7_eco_clocks_base_$*)
$(ECO)/7_eco_clocks_%.txt: $(ECO)/6_route.odb $(ECO)/6_final.spef $(ECO)/7_eco_spares.txt flow/eco_clock_report.tcl
	@$(call layout,acm_top_eco,eco_clock_report,$(ECO_ENV) CORNER=$* DB_IN=$(ROOT)/$(ECO)/6_route.odb \
	  SPEF=$(ROOT)/$(ECO)/6_final.spef SPARES=7_eco_spares.txt REPORT=$(notdir $@),7_eco_clocks_$*)

# The chains are the base's: a change on spare cells adds no scan flop to them
$(ECO)/scan_chains.txt: $(ECO_BASE)/scan_chains.txt
	@mkdir -p $(@D) && cp $< $@

$(ECO)/6_final.gds: $(ECO)/6_final.def flow/gds.py $(GDS_acm_top)
	@echo "make: GDS of the changed acm_top"
	@cd $(ECO) && klayout -zz -r $(ROOT)/flow/gds.py -rd top=acm_top -rd def_file=6_final.def \
	  -rd lefs="$(LEFS_acm_top)" -rd gds_in="$(GDS_acm_top)" -rd tech=$(KLAYOUT_TECH) -rd gds=6_final.gds \
	  > 6_gds.log 2>&1 || { tail -20 6_gds.log ; exit 1 ; }
$(ECO)/6_final.png: $(ECO)/6_final.def flow/picture.tcl
	@cd $(ECO) && QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_acm_top)" DEF=6_final.def \
	  IMAGE=6_final.png openroad -no_init -no_splash -exit $(ROOT)/flow/picture.tcl > 6_picture.log 2>&1

# The region of a change: the spares it took and the nets it routed
$(ECO)/7_eco_region.png: $(ECO)/6_final.def $(ECO)/7_eco_nets.txt $(ECO)/7_eco_spares.txt flow/eco_picture.tcl
	@cd $(ECO) && QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_acm_top)" DEF=6_final.def NETS=7_eco_nets.txt \
	  SPARES=7_eco_spares.txt IMAGE=7_eco_region.png openroad -no_init -no_splash -exit $(ROOT)/flow/eco_picture.tcl \
	  > eco_picture.log 2>&1 || { tail -20 eco_picture.log ; exit 1 ; }

clean-slice:
	rm -rf $(SLICE)
clean-top:
	rm -rf $(BUILD)/acm_top

# Hand-off views
# make handoff writes the views of both routed levels into HANDOFF and checks the top's abstract
# and timing views against the routed top, and make pin-order renews the committed pin order in
# doc/ from the routed layouts. The top's views are written as the slice's are, each corner in a
# session of its own. The constraints of each mode are read on the routed level with the tree
# built and written out, so that a chip's timer reads them without the sign-off helper.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
include tools/handoff.mk

# Layouts handed off
# HANDOFF_TOP=$(ECO) hands off a top after a metal-only change instead of the routed top.
HANDOFF_TOP ?= $(BUILD)/acm_top
LEVEL_DIR_acm_slice = $(SLICE)
LEVEL_DIR_acm_top = $(HANDOFF_TOP)
TOP = $(HANDOFF_TOP)
LEVELS = acm_slice acm_top
MODES = func shift mbist
VIEW_CORNERS = SS TT FF
TOP_SUPPLY_LAYERS = M8 M9
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_VIEWS = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level),.gds .v .spef .lef .pins.csv \
  $(VIEW_CORNERS:%=_%.lib) $(MODES:%=.%.sdc)))
.PHONY: handoff handoff-test pin-order
handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/check.log
	@echo "make: hand-off views in $(HANDOFF)"

# Copy the routed layouts and the slice's views
# The kit's extraction rules hold one model, so the routed SPEF of each level serves every
# corner. A kit with several would need one SPEF a corner, and stops the copy.
define level_copies
$(HANDOFF)/$(1).gds: $(LEVEL_DIR_$(1))/6_final.gds
	@mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1).v: $(LEVEL_DIR_$(1))/6_final.v
	@mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1).pins.csv: $(LEVEL_DIR_$(1))/6_final.def scripts/pin_order.py
	@mkdir -p $$(@D) && python3 scripts/pin_order.py --def $$< --out $$@
$(HANDOFF)/$(1).spef: $(LEVEL_DIR_$(1))/6_final.spef $(RCX_RULES)
	@models=$$$$(grep -c '^DensityModel ' $(RCX_RULES)) ; test "$$$$models" = 1 \
	  || { echo "make: $(RCX_RULES) holds $$$$models extraction models, not one" ; exit 1 ; }
	@mkdir -p $$(@D) && cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_copies,$(level))))
$(addprefix $(HANDOFF)/,$(notdir $(SLICE_VIEWS))): $(HANDOFF)/%: $(SLICE)/%
	@mkdir -p $(@D) && cp $< $@

# Constraints of each mode
define mode_constraints
$(HANDOFF_WORK)/$(1)_sdc.sha: $(LEVEL_DIR_$(1))/6_route.odb $(LEVEL_DIR_$(1))/6_final.spef $$(LAYOUT_INPUTS_$(1)) \
  flow/mode_sdc.tcl tools/handoff.mk FORCE
	$$(call stamp,$(LEVEL_DIR_$(1))/6_route.odb $(LEVEL_DIR_$(1))/6_final.spef $$(LAYOUT_INPUTS_$(1)) flow/mode_sdc.tcl \
	  tools/handoff.mk,$$(LAYOUT_FLAVOURS))
$(HANDOFF)/$(1).%.sdc: $(HANDOFF_WORK)/$(1)_sdc.sha
	@echo "make: $$* constraints of $(1)"
	@$$(call handoff_session,$(1),flow/mode_sdc.tcl,DB_IN=$(ROOT)/$(LEVEL_DIR_$(1))/6_route.odb \
	  SPEF=$(ROOT)/$(LEVEL_DIR_$(1))/6_final.spef SIGNOFF_MODE=$$*,mode_sdc_$(1)_$$*,$(HANDOFF_WORK))
	@mv $(HANDOFF_WORK)/$(1).$$*.sdc $$@
endef
$(foreach level,$(LEVELS),$(eval $(call mode_constraints,$(level))))

# Top abstract and timing views
TOP_VIEW_INPUTS = $(TOP)/6_route.odb $(TOP)/6_final.spef $(LAYOUT_INPUTS_acm_top) flow/top_views.tcl tools/handoff.mk
$(HANDOFF_WORK)/top_views.sha: $(TOP_VIEW_INPUTS) FORCE
	$(call stamp,$(TOP_VIEW_INPUTS),$(LAYOUT_FLAVOURS) $(TOP_SUPPLY_LAYERS))
$(HANDOFF)/acm_top.lef: $(HANDOFF_WORK)/top_views.sha
	@echo "make: abstract of acm_top"
	@$(call handoff_session,acm_top,flow/top_views.tcl,DB_IN=$(ROOT)/$(TOP)/6_route.odb VIEW=lef \
	  SDC_FOR_VIEWS=1 SUPPLY_LAYERS="$(TOP_SUPPLY_LAYERS)",top_views_lef,$(HANDOFF_WORK))
	@mv $(HANDOFF_WORK)/acm_top.lef $@
$(HANDOFF)/acm_top_%.lib: $(HANDOFF_WORK)/top_views.sha
	@echo "make: $* timing view of acm_top"
	@$(call handoff_session,acm_top,flow/top_views.tcl,DB_IN=$(ROOT)/$(TOP)/6_route.odb \
	  SPEF=$(ROOT)/$(TOP)/6_final.spef VIEW=$* CORNER=$* SDC_FOR_VIEWS=1,top_views_$*,$(HANDOFF_WORK))
	@mv $(HANDOFF_WORK)/acm_top_$*.lib $@

# Check the views
# At each corner the routed top is timed as its views were written, and its port timing is
# compared with that of the views, read as a chip reads them. Every mode's constraints of both
# levels are then read alone on the level's netlist.
TOP_VIEWS = $(HANDOFF)/acm_top.lef $(VIEW_CORNERS:%=$(HANDOFF)/acm_top_%.lib)
MODE_SDCS = $(foreach level,$(LEVELS),$(MODES:%=$(HANDOFF)/$(level).%.sdc))
CHECK_INPUTS = $(TOP_VIEW_INPUTS) $(TOP_VIEWS) $(MODE_SDCS) $(LEVELS:%=$(HANDOFF)/%.v) scripts/check_views.tcl
CHECK_DIR = $(HANDOFF_WORK)/check
check_full = CHECK_SIDE=full CORNER=$(1) DB_IN=$(ROOT)/$(TOP)/6_route.odb SPEF=$(ROOT)/$(TOP)/6_final.spef \
  SDC_FOR_VIEWS=1 TABLE=routed_$(1).tsv PORT_SDC=ports_$(1).sdc
check_model = CHECK_SIDE=model CORNER=$(1) VIEW_LEF=$(abspath $(HANDOFF)/acm_top.lef) VIEW_LIB=$(2) \
  SUPPLY_LAYERS="$(TOP_SUPPLY_LAYERS)" WRAPPER=chip_$(1).v TABLE=routed_$(1).tsv PORT_SDC=ports_$(1).sdc \
  COMPARISON=$(3)
check_constraints = CHECK_SIDE=constraints CORNER=SS SDC_FILE=$(abspath $(HANDOFF)/$(1).$(2).sdc) \
  NETLIST=$(abspath $(HANDOFF)/$(1).v) WRITTEN_SDC=read_back_$(1)_$(2).sdc
$(HANDOFF_WORK)/check.sha: $(CHECK_INPUTS) FORCE
	$(call stamp,$(CHECK_INPUTS),$(LAYOUT_FLAVOURS) $(TOP_SUPPLY_LAYERS))
$(HANDOFF_WORK)/check.log: $(HANDOFF_WORK)/check.sha
	@echo "make: checking the views of acm_top against the routed top"
	@rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	@status=0 ; \
	$(foreach corner,$(VIEW_CORNERS),\
	  ( $(call handoff_session,acm_top,scripts/check_views.tcl,$(call check_full,$(corner)),routed_$(corner),$(CHECK_DIR)) ) \
	    && tail -1 $(CHECK_DIR)/routed_$(corner).log || status=1 ; \
	  ( $(call handoff_check,acm_top,$(call check_model,$(corner),$(abspath $(HANDOFF)/acm_top_$(corner).lib),compare_$(corner).tsv),view_$(corner),$(CHECK_DIR)) ) \
	    || status=1 ;) \
	$(foreach level,$(LEVELS),$(foreach mode,$(MODES),\
	  ( $(call handoff_check,$(level),$(call check_constraints,$(level),$(mode)),constraints_$(level)_$(mode),$(CHECK_DIR)) ) \
	    || status=1 ;)) \
	test $$status = 0 || { echo "make: the hand-off views failed their check, see $(CHECK_DIR)" ; exit 1 ; }
	@cat $(CHECK_DIR)/view_*.log $(CHECK_DIR)/constraints_*.log | grep '^check_views:' > $@

# Show that the view check fails on a faulty view and faulty constraints
# tests/cases/handoff_view_faults.sed moves an output's launch and an input's checks to the falling
# clock edge in the slow view, and tests/cases/handoff_sdc_faults.sed names a port that the top lacks.
HANDOFF_TEST = $(HANDOFF_WORK)/test
handoff-test: $(HANDOFF_WORK)/check.log
	@echo "make: checking faulty copies of the slow view and the functional constraints of acm_top"
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	@sed -f tests/cases/handoff_view_faults.sed $(HANDOFF)/acm_top_SS.lib > $(HANDOFF_TEST)/acm_top_SS.lib
	@sed -f tests/cases/handoff_sdc_faults.sed $(HANDOFF)/acm_top.func.sdc > $(HANDOFF_TEST)/acm_top.func.sdc
	@for file in acm_top_SS.lib acm_top.func.sdc ; do \
	  ! cmp -s $(HANDOFF)/$$file $(HANDOFF_TEST)/$$file || { echo "make: the faults changed nothing in $$file" ; exit 1 ; } ; \
	done
	@cp $(CHECK_DIR)/routed_SS.tsv $(CHECK_DIR)/ports_SS.sdc $(HANDOFF_TEST)/
	@if ( $(call handoff_check,acm_top,$(call check_model,SS,$(abspath $(HANDOFF_TEST)/acm_top_SS.lib),compare_SS.tsv),view_SS,$(HANDOFF_TEST)) ) ; then \
	  echo "make: the view check passed tests/cases/handoff_view_faults.sed" ; exit 1 ; fi
	@if ( $(call handoff_check,acm_top,CHECK_SIDE=constraints CORNER=SS SDC_FILE=$(abspath $(HANDOFF_TEST)/acm_top.func.sdc) \
	  NETLIST=$(abspath $(HANDOFF)/acm_top.v) WRITTEN_SDC=read_back.sdc,constraints,$(HANDOFF_TEST)) ) ; then \
	  echo "make: the constraints check passed tests/cases/handoff_sdc_faults.sed" ; exit 1 ; fi
	@grep -q 'FAIL egr_data\[300\] output_max against clk/rise: .* in the view' $(HANDOFF_TEST)/view_SS.log \
	  && grep -q 'FAIL egr_ready\[3\] setup against clk/fall' $(HANDOFF_TEST)/view_SS.log \
	  && grep -q 'FAIL acm_top.func.sdc lost' $(HANDOFF_TEST)/constraints.log \
	  || { echo "make: the view check missed a fault of tests/cases/handoff_*_faults.sed" ; exit 1 ; }
	@echo "make: the view check found the moved edges and the missing port"

pin-order: $(SLICE)/6_final.def $(BUILD)/acm_top/6_final.def
	@python3 scripts/pin_order.py --def $(SLICE)/6_final.def --out doc/pin_order_acm_slice.csv
	@python3 scripts/pin_order.py --def $(BUILD)/acm_top/6_final.def --out doc/pin_order_acm_top.csv

# Continuous integration
# make ci runs its parts in lanes side by side, each part into its own folder under build/ci,
# and fails when any part fails. Each word of CI_LANES is a lane whose parts, joined by +, run in
# order. The slice is built through placement in build/ci/flow, apart from the working build, and
# the top is synthesized there for its early check.
CI = $(BUILD)/ci
CI_FLOW = $(CI)/flow
CI_SLICE = $(CI_FLOW)/acm_slice
CI_TOP = $(CI_FLOW)/acm_top
CI_LEVELS = acm_slice acm_top
CI_PARTS = $(foreach level,$(CI_LEVELS),ci-bench-$(level) ci-mutants-$(level) ci-early-$(level)) \
  ci-flow ci-equiv ci-floorplan ci-floorplan-test
CI_LANES ?= ci-mutants-acm_top ci-mutants-acm_slice ci-bench-acm_slice ci-bench-acm_top \
  ci-flow+ci-equiv+ci-early-acm_slice+ci-floorplan+ci-floorplan-test ci-early-acm_top

# Threads of the lanes
# The defaults fill 15 cores. Sign-off builds the bench once for its bench check and once more,
# mutated, for its mutant check, and each build holds every thread of its run for more than ten
# minutes while one core compiles the bench. The bench and mutant checks of a level therefore
# run as separate sign-off runs, so that the four builds overlap. Synthesis and equivalence take
# four threads of their own for about a minute.
CI_MUTANT_THREADS_acm_top ?= 6
CI_MUTANT_THREADS_acm_slice ?= 4
CI_BENCH_THREADS_acm_slice ?= 1
CI_BENCH_THREADS_acm_top ?= 1
CI_THREADS ?= 2
CI_EARLY_THREADS_acm_slice ?= $(CI_THREADS)
CI_EARLY_THREADS_acm_top ?= 1
CI_BENCH_CHECKS = lock,design,bench,coverage
CI_MUTANT_CHECKS = mutants
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(SETTINGS_acm_slice) \
  --top-settings $(SETTINGS_acm_top) --limits signoff/acm_slice.limits.toml \
  --top-limits signoff/acm_top.limits.toml --lef $(CELL_LEFS) $(SRAM_LEFS)

# Run a sign-off command into its own folder
# Arguments: configuration, output folder, threads, options. The log goes beside the folder,
# which the command empties first.
ci_signoff = signoff run $(1) -j $(3) $(4) --out $(2) > $(2).log 2>&1 \
  || { grep -E '^(FAIL|ERROR)|^ +fail|^SIGNOFF' $(2).log | cut -c1-400 ; exit 1 ; } ; \
  tail -1 $(2).log

# Run the lanes
# Each part writes into CI/PART.out, which is printed whole when the part ends. Every part must
# stand in exactly one lane, and must report a verdict.
.PHONY: ci $(CI_PARTS) ci-top-netlist
ci: sram-views
	@mkdir -p $(CI) && rm -f $(CI)/times.txt $(CI)/*.out
	@test "$$(printf '%s\n' $(subst +, ,$(CI_LANES)) | sort)" = "$$(printf '%s\n' $(CI_PARTS) | sort)" \
	  || { echo "ci: CI_LANES must hold each of $(CI_PARTS) once" ; exit 1 ; }
	@echo "ci: lanes $(CI_LANES)"
	@start=$$(date +%s) ; \
	for lane in $(CI_LANES) ; do \
	  for part in $${lane//+/ } ; do \
	    begin=$$(( $$(date +%s) - start )) ; \
	    if $(MAKE) --no-print-directory $$part > $(CI)/$$part.out 2>&1 ; then verdict=passed ; else verdict=FAILED ; fi ; \
	    end=$$(( $$(date +%s) - start )) ; \
	    flock $(CI)/times.txt sh -c 'echo "ci: $$1" ; cat "$$2" ; echo "$$3" | tee -a "$$4"' print $$part $(CI)/$$part.out \
	      "ci: $$part $$verdict in $$(( end - begin )) s, from $$begin to $$end s" $(CI)/times.txt ; \
	  done & \
	done ; \
	wait ; \
	echo "ci: all lanes ended in $$(( $$(date +%s) - start )) s" | tee -a $(CI)/times.txt
	@failed="$$(sed -n 's/^ci: \([^ ]*\) FAILED .*/\1/p' $(CI)/times.txt | xargs)" ; \
	reported=$$(grep -c -E '^ci: [^ ]+ (passed|FAILED) in' $(CI)/times.txt) ; \
	if [ "$$reported" != "$(words $(CI_PARTS))" ] ; then echo "ci: FAILED: $$reported of $(words $(CI_PARTS)) parts reported" ; exit 1 ; fi ; \
	if [ -n "$$failed" ] ; then echo "ci: FAILED: $$failed" ; exit 1 ; fi ; \
	echo "ci: PASSED"

# Check the RTL and bench
$(addprefix ci-bench-,$(CI_LEVELS)): ci-bench-%: sram-views
	@mkdir -p $(CI)
	@echo "ci: sign-off checks $(CI_BENCH_CHECKS) of $*"
	@$(call ci_signoff,signoff/$*.toml,$(CI)/bench-$*,$(CI_BENCH_THREADS_$*),--only $(CI_BENCH_CHECKS))

# Check that the bench catches mutants
$(addprefix ci-mutants-,$(CI_LEVELS)): ci-mutants-%: sram-views
	@mkdir -p $(CI)
	@echo "ci: sign-off checks $(CI_MUTANT_CHECKS) of $*"
	@$(call ci_signoff,signoff/$*.toml,$(CI)/mutants-$*,$(CI_MUTANT_THREADS_$*),--only $(CI_MUTANT_CHECKS))

# Build the slice through placement
# Placement itself fails on an unconstrained endpoint, an unconnected supply pin or an illegal
# placement.
ci-flow:
	@$(MAKE) --no-print-directory BUILD=$(CI_FLOW) THREADS=$(CI_THREADS) $(CI_SLICE)/4_place.def
	@$(call sdc_unmatched,$(addprefix $(CI_SLICE)/,1_synth.log 2_floorplan.log 3_pdn.log 4_place.log))
	@echo "ci: acm_slice placed with every constraint matched"

# Prove the placed slice
ci-equiv:
	@$(call placed_equivalence,acm_slice,$(CI_SLICE),$(CI)/equiv-acm_slice,clk ring_clk,rst_n ring_rst_n)

# Check constraints and taps early
# The top is synthesized with the slice as a black box, so that CI does not wait for the
# slice's routing and views.
ci-early-acm_slice:
	@echo "ci: early checks of acm_slice on its placed DEF"
	@$(call ci_signoff,signoff/acm_slice.toml,$(CI)/early-acm_slice,$(CI_EARLY_THREADS_acm_slice),--early $(CI_SLICE)/4_place.def)
ci-early-acm_top:
	@echo "ci: synthesis of acm_top with the slice boxed"
	@$(MAKE) --no-print-directory BUILD=$(CI_FLOW) SLICE=$(CI_FLOW)/boxed ci-top-netlist
	@$(call sdc_unmatched,$(CI_TOP)/1_synth.log)
	@echo "ci: early checks of acm_top on its netlist"
	@$(call ci_signoff,signoff/acm_top.toml,$(CI)/early-acm_top,$(CI_EARLY_THREADS_acm_top),--early $(CI_TOP)/1_synth.v)
ci-top-netlist:
	@test ! -e $(SLICE)/acm_slice_SS.lib || { echo "ci: $(SLICE) holds slice views, the top would not box it" ; exit 1 ; }
	@$(call synthesize,acm_top)

# Check the floorplan and scan targets
ci-floorplan:
	@mkdir -p $(CI)/floorplan
	@$(CHECK_FLOORPLAN) --def $(CI_SLICE)/4_place.def --chains $(CI_SLICE)/scan_chains.txt \
	  2>&1 | tee $(CI)/floorplan/check.log

# Show that the floorplan check fails on a known fault
ci-floorplan-test:
	@mkdir -p $(CI)/floorplan-test
	@sed -f tests/cases/floorplan_faults.sed $(CI_SLICE)/4_place.def > $(CI)/floorplan-test/4_place.def
	@if $(CHECK_FLOORPLAN) --def $(CI)/floorplan-test/4_place.def --chains $(CI_SLICE)/scan_chains.txt \
	  > $(CI)/floorplan-test/check.log 2>&1 ; then \
	  echo "ci: the floorplan check passed tests/cases/floorplan_faults.sed" ; exit 1 ; fi
	@grep -E 'FAIL|passed,' $(CI)/floorplan-test/check.log
	@grep -q 'FAIL pins_west: .*clk at ' $(CI)/floorplan-test/check.log \
	  && grep -q 'FAIL macro_orientation: .*g_macro\[3\].* R180' $(CI)/floorplan-test/check.log \
	  && grep -q '[0-9]* passed, 2 failed' $(CI)/floorplan-test/check.log \
	  || { echo "ci: the floorplan check missed a fault of tests/cases/floorplan_faults.sed" ; exit 1 ; }
	@echo "ci: the floorplan check found both faults"
	$(call spare_faults,$(CHECK_FLOORPLAN),$(CI_SLICE)/4_place.def,$(CI_SLICE)/scan_chains.txt,$(CI)/floorplan-test/spares)
	@grep -q 'FAIL spare_reach: ' $(CI)/floorplan-test/spares/group.log \
	  || { echo "ci: the floorplan check missed the reach fault of tests/cases/spares_group_faults.sed" ; exit 1 ; }
	@echo "ci: the floorplan check found the chained spare, the lost group and the short share"
include tools/checks.mk

# Show that a spare check fails on known faults
# Arguments: check command, DEF, chain report, output folder. Each case edits the DEF and the
# chain report alike.
define spare_faults
	@mkdir -p $(4)
	@for case in chain group share ; do \
	  sed -f tests/cases/spares_$${case}_faults.sed $(2) > $(4)/$$case.def ; \
	  sed -f tests/cases/spares_$${case}_faults.sed $(3) > $(4)/$${case}_chains.txt ; \
	  ! cmp -s $(2) $(4)/$$case.def || { echo "spares: tests/cases/spares_$${case}_faults.sed changed nothing" ; exit 1 ; } ; \
	  if $(1) --def $(4)/$$case.def --chains $(4)/$${case}_chains.txt > $(4)/$$case.log 2>&1 ; then \
	    echo "spares: the check passed tests/cases/spares_$${case}_faults.sed" ; exit 1 ; fi ; \
	  rm -f $(4)/$$case.def ; \
	  echo "spares: tests/cases/spares_$${case}_faults.sed" ; \
	  grep -E 'FAIL|passed,' $(4)/$$case.log ; \
	done
	@grep -q 'FAIL spare_chains: spare_g03_dff2 on chain 2' $(4)/chain.log \
	  && grep -q 'FAIL spare_ties: spare_g03_dff2 SI on scan net scan_in\[1\]' $(4)/chain.log \
	  && grep -q ' passed, 2 failed' $(4)/chain.log \
	  && grep -q 'FAIL spare_groups: g00 missing' $(4)/group.log \
	  && grep -q 'FAIL spare_share: ' $(4)/share.log \
	  || { echo "spares: the check missed a fault of tests/cases/spares_*_faults.sed" ; exit 1 ; }
endef

# Spare cells of both routed levels
# TOP_STAGE=4_place checks the placed top until it is routed.
CHECK_SPARES = python3 scripts/check_spares.py --lef $(CELL_LEFS) $(SRAM_LEFS) $(SLICE)/acm_slice.lef
.PHONY: check-spares check-spares-test
checks: check-spares
checks-test: check-spares-test

check-spares:
	@echo "checks: spare cells of acm_slice and acm_top"
	@mkdir -p $(CHECKS)/spares
	@status=0 ; \
	$(CHECK_SPARES) --settings $(SETTINGS_acm_slice) --def $(SLICE)/6_final.def --chains $(SLICE)/scan_chains.txt \
	  2>&1 | tee $(CHECKS)/spares/acm_slice.log || status=1 ; \
	$(CHECK_SPARES) --settings $(SETTINGS_acm_top) --def $(BUILD)/acm_top/$(TOP_STAGE).def \
	  --chains $(BUILD)/acm_top/scan_chains.txt 2>&1 | tee $(CHECKS)/spares/acm_top.log || status=1 ; \
	exit $$status

# Show that the spare check fails on a chained spare, a lost group and a short share
check-spares-test:
	$(call spare_faults,$(CHECK_SPARES) --settings $(SETTINGS_acm_slice),$(SLICE)/6_final.def,$(SLICE)/scan_chains.txt,$(CHECKS)/spares_test/acm_slice)
	@grep -q 'FAIL spare_reach: ' $(CHECKS)/spares_test/acm_slice/group.log \
	  || { echo "checks: the spare check missed the reach fault of tests/cases/spares_group_faults.sed" ; exit 1 ; }
	$(call spare_faults,$(CHECK_SPARES) --settings $(SETTINGS_acm_top),$(BUILD)/acm_top/$(TOP_STAGE).def,$(BUILD)/acm_top/scan_chains.txt,$(CHECKS)/spares_test/acm_top)
	@echo "checks: the spare check found the chained spare, the lost group and the short share on both levels"

# Pictures for the documents
# Smaller copies of the routed layouts, for the README.
.PHONY: doc-pictures
PICTURE_DIR ?= doc/images
doc-pictures: $(PICTURE_DIR)/acm_slice_routed.png $(PICTURE_DIR)/acm_top_routed.png
$(PICTURE_DIR)/acm_slice_routed.png: $(SLICE)/6_final.def flow/picture.tcl
	@mkdir -p $(@D)
	@cd $(SLICE) && QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_acm_slice)" DEF=6_final.def \
	  IMAGE=$(abspath $@) RESOLUTION=0.3 openroad -no_init -no_splash -exit $(ROOT)/flow/picture.tcl > doc_picture.log 2>&1
$(PICTURE_DIR)/acm_top_routed.png: $(BUILD)/acm_top/6_final.def flow/picture.tcl
	@mkdir -p $(@D)
	@cd $(BUILD)/acm_top && QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_acm_top)" DEF=6_final.def \
	  IMAGE=$(abspath $@) RESOLUTION=0.6 openroad -no_init -no_splash -exit $(ROOT)/flow/picture.tcl > doc_picture.log 2>&1

# Bump sources for sign-off
# The committed copy must match the grid as built: make bumps-config renews it.
.PHONY: bumps-config
bumps-config: $(BUILD)/acm_top/bumps.toml
	@{ echo "# Generated from the top's power grid stage (flow/bumps.tcl), copied by make bumps-config" ; cat $< ; } > signoff/acm_top.bumps.toml
