# Tool command lines

# Synthesis of one level
# The script writes 1_synth.v and its reports into the level's folder.
synthesize = mkdir -p $(BUILD)/$(1) && \
  SYNTH_FLAVOURS="$(VT_FLAVOURS)" SYNTH_SLICE_LIB=$(SLICE)/acm_slice_SS.lib PLATFORM_DIR=$(PLATFORM_DIR) \
  gatesyn tools/synth.tcl $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/1_synth.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/1_synth.log ; exit 1 ; }

# Synthesis of a level from another RTL folder
# Arguments: level, output folder, RTL folder. The patched RTL of a metal-only change is
# synthesized so, with the level's own constraints.
synthesize_rtl = mkdir -p $(2) && \
  SYNTH_FLAVOURS="$(VT_FLAVOURS)" SYNTH_SLICE_LIB=$(SLICE)/acm_slice_SS.lib PLATFORM_DIR=$(PLATFORM_DIR) \
  gatesyn tools/synth.tcl $(1) $(2) $(3) > $(2)/1_synth.log 2>&1 \
  || { tail -20 $(2)/1_synth.log ; exit 1 ; }

# Layout session
# Arguments: level, stage script in flow/, settings for the session, log name.
layout_env = DESIGN=$(1) FLOW_DIR=$(ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
  SETTINGS=$(ROOT)/$(SETTINGS_$(1)) SDC=$(ROOT)/constraints/$(1).sdc \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  LIBS_SS="$(LIBS_SS) $(MACRO_LIBS_SS_$(1))" LIBS_TT="$(LIBS_TT) $(MACRO_LIBS_TT_$(1))" \
  LIBS_FF="$(LIBS_FF) $(MACRO_LIBS_FF_$(1))" \
  SCAN_SWAP=$(if $(SCAN_SWAP),$(ROOT)/$(SCAN_SWAP)) SCAN_STITCH=$(if $(SCAN_STITCH),$(ROOT)/$(SCAN_STITCH)) \
  CTS_HOOK=$(ROOT)/tools/hooks/cts.tcl PLACE_HOOK=$(ROOT)/tools/hooks/place.tcl
layout = cd $(BUILD)/$(1) && env $(layout_env) $(3) \
  laypnr -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/$(2).tcl > $(4).log 2>&1 \
  || { tail -20 $(4).log ; exit 1 ; }

# Equivalence of a level's synthesized netlist with its RTL
# The checker refuses a path through a link and inputs in its working folder, so it runs in
# the real build folder with the job's inputs one folder below.
equivalence = cd $(realpath $(BUILD)/$(1)) && eqcheck --config equiv/job.yaml > equiv.log 2>&1 \
  || { tail -20 equiv.log ; exit 1 ; }

# Continuous integration

# Find constraints that match nothing
# Synthesis reports them as SDC-002, the layout's timer as objects not found or exceptions
# that do nothing. A missing log fails too.
sdc_unmatched = for log in $(1) ; do test -s $$log || { echo "ci: no log $$log" ; exit 1 ; } ; done ; \
  if grep -H -E 'SDC-002|\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1) ; then \
    echo "ci: constraints that match nothing" ; exit 1 ; fi

# Prove a placed netlist equal to the RTL
# Arguments: level, the level's build folder, output folder, clocks, resets. The chains are
# stitched in the netlist, so scan enable is held low and the scan outputs come off the
# reference and off a copy of the netlist. Tap cells carry no logic and are left out.
ci_comma := ,
ci_empty :=
ci_space := $(ci_empty) $(ci_empty)
ci_libraries = [$(subst $(ci_space),$(ci_comma)$(ci_space),$(strip $(foreach library,$(LIBS_SS),'$(library)')))]
placed_equivalence = rm -rf $(3) && mkdir -p $(3)/inputs && \
  gatesyn ref --top $(1) $(addprefix --lib ,$(LIBS_SS)) --remove-port scan_out \
    -o $(3)/inputs/reference.v --findings $(3)/inputs/reference.findings $(RTL) > $(3)/reference.log 2>&1 \
    || { tail -20 $(3)/reference.log ; exit 1 ; } ; \
  sed -e '/^module $(1) /,/;/{/^ *scan_out,$$/d;s/, *scan_out)/)/}' \
    -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;/ wire \1 scan_out;/' $(2)/4_place.v > $(3)/inputs/netlist.v ; \
  grep -q '^ *wire \[[0-9]*:0\] scan_out;' $(3)/inputs/netlist.v \
    || { echo "ci: no scan_out port to take off $(2)/4_place.v" ; exit 1 ; } ; \
  cp -r $(2)/equiv/stages $(3)/inputs/stages ; \
  golden_x=$$(grep -q -E '^(x|undriven|full_case|parallel_case) ' $(3)/inputs/reference.findings && echo dont_care || echo free) ; \
  printf '%s\n' "input_paths:" \
    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
    "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
    "liberty_files: $(ci_libraries)" \
    "mode: replace" "golden_x: $$golden_x" "coarse_cells: true" \
    "clock: [$(subst $(ci_space),$(ci_comma)$(ci_space),$(strip $(4)))]" \
    "reset: {$(subst @, ,$(subst $(ci_space),$(ci_comma)$(ci_space),$(foreach reset,$(5),$(reset):@0)))}" \
    "reset_cycles: 3" "control_rule: off" "constants: {scan_en: 0}" \
    "ignored_cells: [TAPCELL_ASAP7_75t_R]" "hints: ['inputs/stages']" \
    "budget_wall_s: 900" "threads: 4" > $(3)/job.yaml ; \
  cd "$$(realpath $(3))" && eqcheck --config job.yaml > equiv.log 2>&1 || { tail -20 equiv.log ; exit 1 ; } ; \
  tail -1 equiv.log
