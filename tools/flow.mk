# Tool command lines

# Synthesis of one level
# The script writes 1_synth.v and its reports into the level's folder.
synthesize = mkdir -p $(BUILD)/$(1) && \
  SYNTH_FLAVOURS="$(VT_FLAVOURS)" SYNTH_SLICE_LIB=$(SLICE)/acm_slice_SS.lib PLATFORM_DIR=$(PLATFORM_DIR) \
  gatesyn tools/synth.tcl $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/1_synth.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/1_synth.log ; exit 1 ; }

# Layout session
# Arguments: level, stage script in flow/, settings for the session, log name.
layout_env = DESIGN=$(1) FLOW_DIR=$(ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
  SETTINGS=$(ROOT)/$(SETTINGS_$(1)) SDC=$(ROOT)/constraints/$(1).sdc \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  LIBS_SS="$(LIBS_SS) $(MACRO_LIBS_SS_$(1))" LIBS_TT="$(LIBS_TT) $(MACRO_LIBS_TT_$(1))" \
  LIBS_FF="$(LIBS_FF) $(MACRO_LIBS_FF_$(1))" \
  SCAN_SWAP=$(if $(SCAN_SWAP),$(ROOT)/$(SCAN_SWAP)) SCAN_STITCH=$(if $(SCAN_STITCH),$(ROOT)/$(SCAN_STITCH))
layout = cd $(BUILD)/$(1) && env $(layout_env) $(3) \
  laypnr -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/$(2).tcl > $(4).log 2>&1 \
  || { tail -20 $(4).log ; exit 1 ; }

# Equivalence of a level's synthesized netlist with its RTL
# The checker refuses a path through a link and inputs in its working folder, so it runs in
# the real build folder with the job's inputs one folder below.
equivalence = cd $(realpath $(BUILD)/$(1)) && eqcheck --config equiv/job.yaml > equiv.log 2>&1 \
  || { tail -20 equiv.log ; exit 1 ; }
