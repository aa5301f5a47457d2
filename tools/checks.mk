# Project checks

# Check settings
# Each check writes into its own folder under CHECKS. A target ending in -test feeds its check
# a known fault from tests/cases and fails unless the check fails on it.
CHECKS ?= $(BUILD)/checks
CHECK_SEED ?= 1
TOP_STAGE ?= 6_final
TOP_DIR ?= $(BUILD)/acm_top
TOP_NETLIST = $(TOP_DIR)/$(TOP_STAGE).v
SLICE_NETLIST = $(SLICE)/6_final.v
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
PROJECT_MODELS = models/fakeram_256x64.v models/fakeram_32x46.v models/ICGx1_ASAP7_75t_R.sv \
  models/ICGx2_ASAP7_75t_R.sv
CONTROL_RTL ?= $(RTL)
CONTROL_BENCH ?= tests/control_outputs_tb.sv

.PHONY: checks checks-test scan-shift scan-shift-test control-outputs control-outputs-test \
  flat-timing flat-timing-test check-targets check-targets-test ir-maps

checks: scan-shift control-outputs flat-timing check-targets
checks-test: scan-shift-test control-outputs-test flat-timing-test check-targets-test

# Own checks of a top after a metal-only change
# Scan shift and flat timing read the changed top's netlist, parasitics and chain report, and
# the control outputs the checkout's RTL, which holds the change. The checks write into
# CHECKS/eco.
.PHONY: checks-eco
checks-eco: $(ECO)/6_final.v $(ECO)/6_final.spef $(ECO)/scan_chains.txt
	@$(MAKE) --no-print-directory TOP_DIR=$(ECO) CHECKS=$(CHECKS)/eco scan-shift control-outputs flat-timing

# Run one simulation
# Arguments: folder, file list, top module, options. Besides the simulator's exit code, the log
# must end with a line of passed and failed items, so that a run that stopped early fails too.
simulate = cd $(1) && poppy sim -f $(2) --top $(3) --seed $(CHECK_SEED) $(4) 2>&1 | tee sim.log && \
  grep -q -E '^[0-9]+ passed, 0 failed$$' sim.log || { echo "checks: $(3) in $(1) did not pass" ; exit 1 ; }

# Write a file list
# Arguments: list file, files. Each file must exist.
file_list = for file in $(2) ; do test -s $$file || { echo "checks: no file $$file" ; exit 1 ; } ; done ; \
  printf '%s\n' $(foreach file,$(2),$(abspath $(file))) > $(1)

# Scan shift
# The kit's cell models are read where they lie, then the project's SRAM and clock gate models,
# whose clock gate replaces the kit's. The netlist runs from x with delays off.
SCAN_MACROS = $(foreach copy,0 1 2 3,--macro u_slice$(copy):$(SLICE)/scan_chains.txt:$(shell echo $$(( 4 + 4 * $(copy) ))))
define scan_shift
	@echo "checks: scan shift of $(1) in $(2)"
	@rm -rf $(2) && mkdir -p $(2)
	@test -n "$(filter %.v,$(CELL_MODELS))" || { echo "checks: no cell models in $(PLATFORM_DIR)/verilog/stdcell" ; exit 1 ; }
	@python3 scripts/cell_models.py --netlist $(3) --models $(CELL_MODELS) $(PROJECT_MODELS) --out $(2)/flavours.v
	@python3 scripts/scan_shift.py --top $(1) --netlist $(lastword $(3)) --chains $(4) $(5) \
	  --clocks clk ring_clk --high rst_n ring_rst_n $(if $(filter acm_top,$(1)),trst_n) scan_en test_mode --out $(2)
	@$(call file_list,$(2)/files.f,$(CELL_MODELS) $(PROJECT_MODELS) $(2)/flavours.v $(3) $(2)/scan_shift_tb.sv)
	@$(call simulate,$(2),files.f,scan_shift_tb,-nospecify)
endef

# The top's chains must hold the MBIST control's engine_flags register, which is on clk; the
# TAP's synchronizers on tck stay off them.
scan-shift:
	@$(call scan_shift,acm_slice,$(CHECKS)/scan_shift/acm_slice,$(SLICE_NETLIST),$(SLICE)/scan_chains.txt)
	@$(call scan_shift,acm_top,$(CHECKS)/scan_shift/acm_top,$(SLICE_NETLIST) $(TOP_NETLIST),$(TOP_DIR)/scan_chains.txt,$(SCAN_MACROS) \
	  --list 'u_mbist_control.engine_flags*')
	@echo "checks: every scan chain of acm_slice and acm_top shifts"

# Show that the scan shift fails on an inverted scan output
scan-shift-test:
	@mkdir -p $(CHECKS)/scan_shift_test
	@sed -f tests/cases/scan_shift_faults.sed $(SLICE_NETLIST) > $(CHECKS)/scan_shift_test/6_final.v
	@! cmp -s $(SLICE_NETLIST) $(CHECKS)/scan_shift_test/6_final.v \
	  || { echo "checks: tests/cases/scan_shift_faults.sed changed nothing" ; exit 1 ; }
	@if $(MAKE) --no-print-directory SLICE_NETLIST=$(CHECKS)/scan_shift_test/6_final.v \
	  CHECKS=$(CHECKS)/scan_shift_test scan-shift-slice > $(CHECKS)/scan_shift_test/check.log 2>&1 ; then \
	  echo "checks: the scan shift passed tests/cases/scan_shift_faults.sed" ; exit 1 ; fi
	@grep -E 'FAILED|passed, [0-9]+ failed' $(CHECKS)/scan_shift_test/check.log
	@grep -q 'chain 1 FAILED: 96 of 96 bits wrong' $(CHECKS)/scan_shift_test/check.log \
	  && grep -q '^3 passed, 1 failed$$' $(CHECKS)/scan_shift_test/check.log \
	  || { echo "checks: the scan shift missed the fault of tests/cases/scan_shift_faults.sed" ; exit 1 ; }
	@echo "checks: the scan shift found the inverted chain"
.PHONY: scan-shift-slice
scan-shift-slice:
	@$(call scan_shift,acm_slice,$(CHECKS)/scan_shift/acm_slice,$(SLICE_NETLIST),$(SLICE)/scan_chains.txt)

# Control outputs after reset
CONTROL_SOURCES = $(CONTROL_RTL) $(PROJECT_MODELS) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(CONTROL_BENCH)
control-outputs:
	@echo "checks: control outputs of acm_top after reset, RTL"
	@rm -rf $(CHECKS)/control_outputs && mkdir -p $(CHECKS)/control_outputs
	@$(call file_list,$(CHECKS)/control_outputs/files.f,$(CONTROL_SOURCES))
	@$(call simulate,$(CHECKS)/control_outputs,files.f,control_outputs_tb)

# Show that the control output check fails on a TAP without a tdo reset
control-outputs-test:
	@echo "checks: control outputs of acm_top with tests/cases/control_outputs_faults.sed"
	@rm -rf $(CHECKS)/control_outputs_test && mkdir -p $(CHECKS)/control_outputs_test/rtl
	@sed -f tests/cases/control_outputs_faults.sed rtl/acm_tap.sv > $(CHECKS)/control_outputs_test/rtl/acm_tap.sv
	@! cmp -s rtl/acm_tap.sv $(CHECKS)/control_outputs_test/rtl/acm_tap.sv \
	  || { echo "checks: tests/cases/control_outputs_faults.sed changed nothing" ; exit 1 ; }
	@$(call file_list,$(CHECKS)/control_outputs_test/files.f,$(filter-out rtl/acm_tap.sv,$(CONTROL_SOURCES)) \
	  $(CHECKS)/control_outputs_test/rtl/acm_tap.sv)
	@if ( $(call simulate,$(CHECKS)/control_outputs_test,files.f,control_outputs_tb) ) > $(CHECKS)/control_outputs_test/check.log 2>&1 ; then \
	  echo "checks: the control output check passed tests/cases/control_outputs_faults.sed" ; exit 1 ; fi
	@grep -E 'tdo|passed, [0-9]+ failed' $(CHECKS)/control_outputs_test/check.log
	@grep -q 'control_outputs: tdo unknown in' $(CHECKS)/control_outputs_test/check.log \
	  || { echo "checks: the control output check missed the fault of tests/cases/control_outputs_faults.sed" ; exit 1 ; }
	@echo "checks: the control output check found tdo unknown"

# Flat timing
# Slow corner for setup and fast corner for hold, one corner a session. Until the top is routed,
# TOP_STAGE=4_place times the placed top without parasitics of its own.
FLAT_TOP_SPEF = $(if $(filter 6_final,$(TOP_STAGE)),$(TOP_DIR)/6_final.spef,none)
FLAT_EXTRA ?=
FLAT_SDC ?= constraints/acm_top.sdc
flat_timing = mkdir -p $(1) && cd $(1) && env CORNER=$(2) TOP=acm_top BLOCK=acm_slice \
  LIBS="$(abspath $(LIBS_$(2)))" TOP_NETLIST=$(abspath $(TOP_NETLIST)) BLOCK_NETLIST=$(abspath $(SLICE_NETLIST)) \
  TOP_SPEF=$(if $(filter none,$(FLAT_TOP_SPEF)),none,$(abspath $(FLAT_TOP_SPEF))) BLOCK_SPEF=$(abspath $(SLICE)/6_final.spef) \
  SDC=$(ROOT)/$(FLAT_SDC) REPORT=$(2).rpt EXTRA_TCL=$(if $(FLAT_EXTRA),$(abspath $(FLAT_EXTRA))) \
  laypnr -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/scripts/flat_timing.tcl 2>&1 | tee $(2).log \
  | sed -n -u '/^flat_timing:/s/^/$(2) /p'

flat-timing:
	@echo "checks: flat timing of acm_top with $(TOP_STAGE).v and four routed slices"
	@rm -rf $(CHECKS)/flat_timing
	@( $(call flat_timing,$(CHECKS)/flat_timing,SS) ) & setup=$$! ; \
	  ( $(call flat_timing,$(CHECKS)/flat_timing,FF) ) & hold=$$! ; \
	  status=0 ; wait $$setup || status=1 ; wait $$hold || status=1 ; exit $$status

# Show that flat timing fails on a slow net into a slice
flat-timing-test:
	@mkdir -p $(CHECKS)
	@if $(MAKE) --no-print-directory CHECKS=$(CHECKS)/flat_timing_test FLAT_EXTRA=tests/cases/flat_timing_faults.tcl \
	  flat-timing > $(CHECKS)/flat_timing_test.log 2>&1 ; then \
	  echo "checks: flat timing passed tests/cases/flat_timing_faults.tcl" ; exit 1 ; fi
	@grep 'flat_timing: ' $(CHECKS)/flat_timing_test.log
	@grep -q 'SS flat_timing: SS setup worst .* into acm_slice -' $(CHECKS)/flat_timing_test.log \
	  && grep -q 'flat_timing: FAIL SS setup' $(CHECKS)/flat_timing_test.log \
	  || { echo "checks: flat timing missed the fault of tests/cases/flat_timing_faults.tcl" ; exit 1 ; }
	@echo "checks: flat timing found the slow net into u_slice2"

# Targets that sign-off does not measure
# The IR item adds the drops of both levels from their sign-off reports.
SIGNOFF_RUN_acm_slice ?= $(SIGNOFF_OUT)/acm_slice
SIGNOFF_RUN_acm_top ?= $(SIGNOFF_OUT)/acm_top
CHECK_TARGETS = python3 scripts/check_targets.py --slice-def $(SLICE)/6_final.def --slice-netlist $(SLICE)/1_synth.v \
  --lef $(CELL_LEFS) $(SRAM_LEFS) $(SLICE)/acm_slice.lef \
  --slice-settings $(SETTINGS_acm_slice) --top-settings $(SETTINGS_acm_top) \
  --slice-report $(SIGNOFF_RUN_acm_slice)/report.json --top-report $(SIGNOFF_RUN_acm_top)/report.json \
  --flat-setup $(CHECKS)/flat_timing/SS.rpt --flat-hold $(CHECKS)/flat_timing/FF.rpt \
  --slice-hold-sources $(SLICE)/hold_sources_FF.txt --top-hold-sources $(BUILD)/acm_top/hold_sources_FF.txt \
  --top-clocks $(BUILD)/acm_top/clock_balance_SS.txt \
  --slice-flow-summary $(SLICE)/6_route_summary.txt --top-flow-summary $(BUILD)/acm_top/6_route_summary.txt
TARGET_REPORTS = $(SLICE)/hold_sources_FF.txt $(BUILD)/acm_top/hold_sources_FF.txt \
  $(foreach level,acm_slice acm_top,$(foreach corner,$(BALANCE_CORNERS),$(BUILD)/$(level)/clock_balance_$(corner).txt))

# The target check reads flat timing's reports, so it runs after it.
check-targets: flat-timing $(TARGET_REPORTS)
	@echo "checks: targets of the routed acm_slice and acm_top"
	@mkdir -p $(CHECKS)/targets
	@$(CHECK_TARGETS) --top-def $(BUILD)/acm_top/6_final.def 2>&1 | tee $(CHECKS)/targets/check.log

# Show that the target check fails on a wide channel, a mirrored slice and each release goal
check-targets-test: $(TARGET_REPORTS)
	@echo "checks: targets of acm_top with tests/cases/targets_faults.sed"
	@mkdir -p $(CHECKS)/targets_test
	@sed -f tests/cases/targets_faults.sed $(BUILD)/acm_top/6_final.def > $(CHECKS)/targets_test/6_final.def
	@! cmp -s $(BUILD)/acm_top/6_final.def $(CHECKS)/targets_test/6_final.def \
	  || { echo "checks: tests/cases/targets_faults.sed changed nothing" ; exit 1 ; }
	@if $(CHECK_TARGETS) --top-def $(CHECKS)/targets_test/6_final.def > $(CHECKS)/targets_test/check.log 2>&1 ; then \
	  echo "checks: the target check passed tests/cases/targets_faults.sed" ; exit 1 ; fi
	@grep -E 'FAIL|passed,' $(CHECKS)/targets_test/check.log
	@grep -q 'FAIL channels: .*east-west channel of [0-9.]* um between u_slice0 and u_slice1' $(CHECKS)/targets_test/check.log \
	  && grep -q 'FAIL slice_orientation: .*u_slice2 MY faces away from the spine' $(CHECKS)/targets_test/check.log \
	  || { echo "checks: the target check missed a fault of tests/cases/targets_faults.sed" ; exit 1 ; }
	@rm -f $(CHECKS)/targets_test/6_final.def
	@echo "checks: release 2.0 goals of the target check with tests/cases/targets_*_fault.*"
	@if $(CHECK_TARGETS) --top-def $(BUILD)/acm_top/6_final.def --flat-setup tests/cases/targets_flat_setup_fault.rpt \
	  --top-hold-sources tests/cases/targets_hold_sources_fault.txt --top-clocks tests/cases/targets_top_clocks_fault.txt \
	  --top-flow-summary tests/cases/targets_flow_hold_fault.txt > $(CHECKS)/targets_test/goals.log 2>&1 ; then \
	  echo "checks: the target check passed tests/cases/targets_*_fault.*" ; exit 1 ; fi
	@grep -E 'FAIL (flat_margins|hold_buffers|flow_hold|slice_pin_latency)' $(CHECKS)/targets_test/goals.log
	@grep -q 'FAIL flat_margins: setup +10.0 ps' $(CHECKS)/targets_test/goals.log \
	  && grep -q 'FAIL hold_buffers: .*slice outputs 700 ' $(CHECKS)/targets_test/goals.log \
	  && grep -q 'FAIL flow_hold: .*acm_top flow +99.0 ps' $(CHECKS)/targets_test/goals.log \
	  && grep -q 'FAIL slice_pin_latency: .*u_slice2/clk 230.0' $(CHECKS)/targets_test/goals.log \
	  || { echo "checks: the target check missed a fault of tests/cases/targets_*_fault.*" ; exit 1 ; }
	@echo "checks: the target check found the thin flat margin, the hold buffers, the flow's optimistic hold and the late slice pin"
	@echo "checks: the target check found the wide channel and the mirrored slice"

# IR maps
# The four maps in doc/images are drawn by make ir-maps from the voltage files and reports of
# one sign-off output folder, and are committed with scripts/ir_map.py. IR_SIGNOFF names the
# folder, the last make signoff by default: make ir-maps IR_SIGNOFF=FOLDER redraws them from
# another run, such as the release run.
IR_MAP_DIR ?= doc/images
IR_SIGNOFF ?= $(SIGNOFF_OUT)
ir_map = python3 scripts/ir_map.py --level $(1) --net $(2) --voltages $(IR_SIGNOFF)/$(1)/ir/$(2).voltage.csv \
  --report $(IR_SIGNOFF)/$(1)/report.json --out $(IR_MAP_DIR)/ir_$(1)_$(2).png

ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	@status=0 ; \
	$(call ir_map,acm_slice,VDD) || status=1 ; \
	$(call ir_map,acm_slice,VSS) || status=1 ; \
	$(call ir_map,acm_top,VDD) || status=1 ; \
	$(call ir_map,acm_top,VSS) || status=1 ; \
	exit $$status

# Unit sizes
# Each level is synthesized twice more with the production settings, flat and with every
# module kept. The flat build must match the production netlist's count, and the report counts
# the kept build's cells by unit. The slice's timing view is read, not rebuilt.
UNIT_SIZES ?= $(BUILD)/unit_sizes
UNIT_RTL ?= rtl
UNIT_SDC ?= constraints
UNIT_THREADS ?= 2
unit_synthesis = mkdir -p $(UNIT_SIZES)/$(1)_$(2) && PLATFORM_DIR=$(PLATFORM_DIR) \
  gatesyn tools/unit_sizes.tcl $(1) $(UNIT_SIZES)/$(1)_$(2) $(UNIT_RTL) $(UNIT_SDC)/$(1).sdc $(2) \
    $(SLICE)/acm_slice_SS.lib $(UNIT_THREADS) "$(VT_FLAVOURS)" > $(UNIT_SIZES)/$(1)_$(2)/synth.log 2>&1 \
  || { tail -20 $(UNIT_SIZES)/$(1)_$(2)/synth.log ; exit 1 ; } ; \
  grep -h 'FLOW-040' $(UNIT_SIZES)/$(1)_$(2)/synth.log

.PHONY: unit-sizes
unit-sizes:
	@for file in $(SLICE)/acm_slice_SS.lib $(SLICE)/1_synth.v $(BUILD)/acm_top/1_synth.v ; do \
	  test -s $$file || { echo "unit_sizes: no $$file" ; exit 1 ; } ; done
	@for level in acm_slice acm_top ; do \
	  for hierarchy in flat kept ; do \
	    echo "unit_sizes: synthesis of $$level, $$hierarchy" ; \
	    $(call unit_synthesis,$${level},$${hierarchy}) ; \
	  done ; \
	  python3 scripts/unit_sizes.py --level $$level --kept $(UNIT_SIZES)/$${level}_kept/netlist.v \
	    --flat $(UNIT_SIZES)/$${level}_flat/netlist.v --production $(BUILD)/$$level/1_synth.v \
	    --libs $(LIBS_SS) $(SLICE)/acm_slice_SS.lib --out $(UNIT_SIZES)/$$level.rst ; \
	done
