# Hand-off command lines

# Layout session in a folder of its own
# Arguments: level, script from the root, settings for the session, log name, folder. The
# session reads the level's libraries and settings as the layout stages do.
handoff_session = mkdir -p $(5) && cd $(5) && env $(layout_env) $(3) \
  laypnr -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/$(2) > $(4).log 2>&1 \
  || { tail -20 $(4).log ; exit 1 ; }

# View check session
# Arguments: level, settings for the session, log name, folder. The check's own lines are
# printed as they come, and the session's exit code is the check's verdict.
handoff_check = mkdir -p $(4) && cd $(4) && env $(layout_env) $(2) \
  laypnr -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/scripts/check_views.tcl 2>&1 | tee $(3).log \
  | sed -n -u '/^check_views:/p'
