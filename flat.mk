# Flat timing: the engine with every level's final netlist and parasitics, each partition's at each of
# its instances, timed as one design in each mode at the slow and the fast corner. A negative slack, a
# missing file or a loaded net without parasitics fails the target. FLAT_NETLIST_LEVEL and
# FLAT_SPEF_LEVEL take another file for a level.

include tools/flat_timing.mk

FLAT_TOP := asof_engine
FLAT_DIR := $(BUILD)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_LEVELS = $(FLAT_TOP) $(PARTITIONS)
FLAT_LIBS_SS = $(SLOW_LIBS) $(MACRO_LIBS)
FLAT_LIBS_FF = $(FAST_LIBS) $(MACRO_LIBS)
flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(BUILD)/$(1)/6_final.v)

# The partitions' minimum input delays above 0 (LEVEL:PINS:PS) by grade or derivative, each checked against the earliest
# change at those pins in every mode and corner
FLAT_BUDGETS_900mhz := asof_lane:cfg_tolerance*:30 asof_lane:rst_n:30 asof_dist:rst_n:30
FLAT_BUDGETS_1ghz := asof_lane:cfg_tolerance*:30 asof_lane:rst_n:45 asof_dist:rst_n:30
FLAT_BUDGETS_4way := asof_lane:cfg_tolerance*:30 asof_lane:rst_n:30 asof_dist:rst_n:20
export FLAT_BUDGETS := $(or $(FLAT_BUDGETS_$(DERIVATIVE)),$(FLAT_BUDGETS_$(GRADE)))
# Classes of paths for the summary (NAME:FROM:TO, as in checks/flat_timing.tcl)
export FLAT_CLASSES := insert_loop::u_lane*/u_insert_loop.* \
  run_memory_to_entry_search:master/fakeregfile_128x64:u_lane*/u_entry_search.* \
  lane_result::u_lane*/u_result.* distributor_ports::u_dist/g_port* \
  distributor_crossbar::u_dist/g_lane* reset_bound:port/rst_n: result_crossbar::u_result_xbar.* \
  input_ports:port/*: output_ports::port/* register_file_inputs::master/fakeregfile*
flat_spef = $(or $(FLAT_SPEF_$(1)),$(BUILD)/$(1)/6_final.spef)

# One run: its summary, then the last line of its log
define flat_run
$(call flat_timing_command,$(1),$(2)) > /dev/null 2>&1; run=$$?; \
cat $(FLAT_DIR)/$(1)_$(2).txt 2>/dev/null; tail -n 1 $(FLAT_DIR)/$(1)_$(2).log; echo; \
[ $$run -eq 0 ] || status=1;
endef

.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner)))) \
	exit $$status
