# Gate-level scan shift and four-state reset simulations
#
#   make scan-sim LEVEL=asof_lane      shift through every scan chain of the stitched netlist
#   make reset-sim                     reset of asof_engine from an unknown state, RTL and synthesized netlists

include tools/sim.mk

SIM_DIR := $(BUILD)/sim
.PHONY: scan-sim reset-sim

# Cell models, with run-time copies for the other threshold flavours
CELL_COPIES := $(foreach flavour,$(CELL_COPY_FLAVOURS),$(foreach name,$(CELL_MODEL_NAMES),$(SIM_DIR)/cells/$(name)_$(flavour).v))
SIM_CELL_FILES := $(CELL_MODELS) $(CELL_COPIES)

define cell_copy_rule
$(SIM_DIR)/cells/%_$(1).v: $(CELL_MODEL_DIR)/%.v
	@$$(call sim_cell_copy,$$<,$(1),$$@)
endef
$(foreach flavour,$(CELL_COPY_FLAVOURS),$(eval $(call cell_copy_rule,$(flavour))))

# $(call sim_inputs,FILES): fails naming each input that is missing
sim_inputs = missing=0; for file in $(1); do \
  if [ ! -s $$file ]; then echo "missing input $$file"; missing=1; fi; \
  done; test $$missing -eq 0

# $(call sim_verdict,LOG,PASS_LINE): a run passes on exit 0 with the testbench's own pass line in its log
sim_verdict = status=$$?; grep -v "^ *Time:" $(1) | tail -n 12; \
  if [ $$status -ne 0 ]; then echo "FAIL: exit $$status, log $(1)"; exit 1; fi; \
  if ! grep -q "^$(2)" $(1); then echo "FAIL: no '$(2)' in $(1)"; exit 1; fi

# Scan shift
# The level's netlist is written from its layout database at SCAN_STAGE, from scan stitching on, and the
# chain lengths are read from the same stage's chain record beside it. At the top, the partitions come in
# as their own netlists and records of that stage. SCAN_INPUTS may point to a copy of build/ (LEVEL/STAGE.odb
# and LEVEL/STAGE_scan_chains.txt).
SCAN_STAGE ?= 4_stitch
SCAN_INPUTS ?= $(BUILD)
SCAN_DIR := $(SIM_DIR)/scan_$(LEVEL)
SCAN_LEVELS_asof_lane := asof_lane
SCAN_LEVELS_asof_dist := asof_dist
SCAN_LEVELS_asof_engine := asof_engine asof_lane asof_dist
SCAN_RECORD_OPTION_$(LEVEL) := chains
SCAN_RECORD_OPTION_asof_lane ?= lane_chains
SCAN_RECORD_OPTION_asof_dist ?= dist_chains
scan_database = $(SCAN_INPUTS)/$(1)/$(SCAN_STAGE).odb
scan_record = $(SCAN_INPUTS)/$(1)/$(SCAN_STAGE)_scan_chains.txt

scan-sim: $(CELL_COPIES)
	@$(call sim_inputs,$(foreach level,$(SCAN_LEVELS_$(LEVEL)),$(call scan_database,$(level)) $(call scan_record,$(level))) \
	  $(SIM_CELL_FILES) $(MACRO_MODELS))
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@$(foreach level,$(SCAN_LEVELS_$(LEVEL)),$(call sim_netlist,$(call scan_database,$(level)),$(SCAN_DIR)/$(level).v) && ) true
	@printf '%s\n' $(SIM_CELL_FILES) $(MACRO_MODELS) $(foreach level,$(SCAN_LEVELS_$(LEVEL)),$(SCAN_DIR)/$(level).v) \
	  tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@echo "scan shift of $(LEVEL) at $(SCAN_STAGE)"
	@$(call sim_run,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/scan_shift.log,$(SIM_GATE_ARGUMENTS) \
	  $(call sim_string_parameter,LEVEL,$(LEVEL)) \
	  $(foreach level,$(SCAN_LEVELS_$(LEVEL)),+$(SCAN_RECORD_OPTION_$(level))=$(call scan_record,$(level)))); \
	  $(call sim_verdict,$(SCAN_DIR)/scan_shift.log,scan shift of $(LEVEL) passed)

# Reset
# Each view runs twice from an unknown state: once with every request valid low through the reset (and
# requests after the idle cycles have been checked), and once with requests from the start. Both runs end
# with a second reset under traffic. The netlist view takes the synthesized netlists of the top and of its
# partitions.
RESET_VIEWS ?= rtl netlist
RESET_RUNS := idle busy
RESET_DIR := $(SIM_DIR)/reset
RESET_NETLISTS ?= $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
reset_files_rtl = $(SIM_CELL_FILES) $(RTL_FILES_asof_engine) $(MACRO_MODELS)
reset_files_netlist = $(SIM_CELL_FILES) $(RESET_NETLISTS) $(MACRO_MODELS)
reset_arguments_rtl := $(call sim_defines,$(RTL_DEFINES))
reset_arguments_netlist := $(SIM_GATE_ARGUMENTS)

reset-sim: $(CELL_COPIES)
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	@status=0; \
	for view in $(RESET_VIEWS); do \
	  case $$view in \
	    rtl) files="$(reset_files_rtl)"; arguments="$(reset_arguments_rtl)";; \
	    netlist) files="$(reset_files_netlist)"; arguments="$(reset_arguments_netlist)";; \
	    *) echo "FAIL: no view $$view"; status=1; continue;; \
	  esac; \
	  ( $(call sim_inputs,$$files) ) || { status=1; continue; }; \
	  printf '%s\n' $$files tests/reset/reset_tb.sv > $(RESET_DIR)/$$view.f; \
	  for run in $(RESET_RUNS); do \
	    echo "reset of asof_engine, $$view, requests $$run"; \
	    ( $(call sim_run,$(RESET_DIR)/$$view.f,reset_tb,$(RESET_DIR)/$${view}_$$run.log,$$arguments +reset_requests=$$run); \
	      $(call sim_verdict,$(RESET_DIR)/$${view}_$$run.log,reset test passed) ) || status=1; \
	  done; \
	done; \
	exit $$status
