# Flat timing: laypnr runs checks/flat_timing.tcl, which holds OpenSTA commands only (laypnr times the
# linked hierarchy with read_spef -path in seconds, where sta takes minutes)
# $(call flat_timing_command,MODE,CORNER)
flat_timing_command = env FLAT_TOP=$(FLAT_TOP) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT_DIR=$(FLAT_DIR) \
  FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_SDC=constraints/$(FLAT_TOP)$(GRADE_SUFFIX)_$(1).sdc \
  FLAT_NETLISTS='$(foreach level,$(FLAT_LEVELS),$(level) $(call flat_netlist,$(level)))' \
  FLAT_SPEFS='$(foreach level,$(FLAT_LEVELS),$(level) $(call flat_spef,$(level)))' \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(FLAT_DIR)/$(1)_$(2).log checks/flat_timing.tcl
