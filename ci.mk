# Continuous integration: make ci runs every step below, and make ci-STEP one of them

include tools/ci.mk

CI_DIR := $(BUILD)/ci
CI_MODES := func shift

# Function checks of the sign-off command, coverage included from the RTL freeze on
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The lane is taken through global placement and the scan stitching that follows it, which moves no cell.
# The placement stage stops on its own gates. The netlist is proved against the RTL once stitched, because
# the equivalence check refuses a scan input left open even with scan_en held at 0.
CI_LEVEL := asof_lane
CI_STAGE := 4_stitch
CI_NETLIST := $(CI_DIR)/$(CI_LEVEL)_$(CI_STAGE).v

# Early sign-off: the lane on the DEF that it placed, the others on their synthesized netlists
CI_EARLY_BUILD_asof_lane := layout LEVEL=asof_lane LAYOUT_FINAL=$(CI_STAGE).odb
CI_EARLY_INPUT_asof_lane := $(BUILD)/asof_lane/$(CI_STAGE).def
CI_EARLY_BUILD_asof_dist := synth LEVEL=asof_dist
CI_EARLY_INPUT_asof_dist := $(BUILD)/asof_dist/1_synth.v
CI_EARLY_BUILD_asof_engine := synth LEVEL=asof_engine
CI_EARLY_INPUT_asof_engine := $(BUILD)/asof_engine/1_synth.v

# The 1 GHz grade: its configurations' lock check, and early sign-off as for the 900 MHz grade
CI_EARLY_BUILD_asof_lane_1ghz := layout LEVEL=asof_lane LAYOUT_FINAL=$(CI_STAGE).odb GRADE=1ghz
CI_EARLY_INPUT_asof_lane_1ghz := build/1ghz/asof_lane/$(CI_STAGE).def
CI_EARLY_BUILD_asof_dist_1ghz := synth LEVEL=asof_dist GRADE=1ghz
CI_EARLY_INPUT_asof_dist_1ghz := build/1ghz/asof_dist/1_synth.v
CI_EARLY_BUILD_asof_engine_1ghz := synth LEVEL=asof_engine GRADE=1ghz
CI_EARLY_INPUT_asof_engine_1ghz := build/1ghz/asof_engine/1_synth.v
CI_GRADE_LEVELS := $(foreach level,$(LEVELS),$(level)_1ghz)

# The four-way derivative: early sign-off as for the 900 MHz grade, and the floorplan and scan targets on its
# placed lane
CI_EARLY_BUILD_asof_lane_4way := layout LEVEL=asof_lane LAYOUT_FINAL=$(CI_STAGE).odb DERIVATIVE=4way
CI_EARLY_INPUT_asof_lane_4way := build/4way/asof_lane/$(CI_STAGE).def
CI_EARLY_BUILD_asof_dist_4way := synth LEVEL=asof_dist DERIVATIVE=4way
CI_EARLY_INPUT_asof_dist_4way := build/4way/asof_dist/1_synth.v
CI_EARLY_BUILD_asof_engine_4way := synth LEVEL=asof_engine DERIVATIVE=4way
CI_EARLY_INPUT_asof_engine_4way := build/4way/asof_engine/1_synth.v
CI_DERIVATIVE_LEVELS := $(foreach level,$(LEVELS),$(level)_4way)

ci-4way-check-%:
	$(MAKE) --no-print-directory ci-check-$* DERIVATIVE=4way

# The four-way derivative's function checks read the patched testbench, which a clean clone has yet to make.
# Its mutants take five minutes more and are left to the sign-off runs, so that CI stays under 20 minutes.
CI_FUNCTION_CHECKS_asof_engine_4way := lock,design,bench,coverage

ci-function-asof_engine_4way: derivative-source

CI_STEPS := $(foreach level,$(LEVELS),function-$(level)) function-asof_engine_4way layout equivalence \
  $(foreach level,$(LEVELS),early-$(level)) check-floorplan check-utilization check-scan_chains openroad-calls \
  eco-layers-cases \
  $(foreach level,$(CI_GRADE_LEVELS),lock-$(level)) $(foreach level,$(CI_GRADE_LEVELS),early-$(level)) \
  $(foreach level,$(CI_DERIVATIVE_LEVELS),early-$(level)) 4way-check-floorplan 4way-check-utilization \
  4way-check-scan_chains

# Steps with a pattern can't be phony, since make searches no rule for a phony target
.PHONY: ci ci-layout ci-equivalence ci-eco-layers-cases

ci-lock-%:
	signoff run signoff/$*.toml --only lock -j $(THREADS) --out $(CI_DIR)/lock_$*

ci-function-%:
	signoff run signoff/$*.toml --only $(or $(CI_FUNCTION_CHECKS_$*),$(SIGNOFF_FUNCTION_CHECKS)) -j $(THREADS) \
	  --out $(CI_DIR)/function_$*

# The flow's own gates stop the placement stage. The constraint reports that they leave are read here,
# also after a failed layout, so that one run shows every gate that fails.
ci-layout:
	@status=0; \
	$(MAKE) --no-print-directory layout LEVEL=$(CI_LEVEL) LAYOUT_FINAL=$(CI_STAGE).odb || status=1; \
	$(call ci_unconstrained_gate,$(BUILD)/$(CI_LEVEL)/reports) || status=1; \
	( $(call ci_constraint_gate,$(BUILD)/$(CI_LEVEL)/reports,$(CI_MODES)) ) || status=1; \
	exit $$status

ci-equivalence:
	$(MAKE) --no-print-directory layout LEVEL=$(CI_LEVEL) LAYOUT_FINAL=$(CI_STAGE).odb
	@$(call ci_netlist,$(CI_LEVEL),$(CI_STAGE),$(CI_NETLIST))
	$(MAKE) --no-print-directory equivalence LEVEL=$(CI_LEVEL) NETLIST=$(CI_NETLIST)

ci-early-%:
	$(MAKE) --no-print-directory $(CI_EARLY_BUILD_$*)
	signoff run signoff/$*.toml --early $(CI_EARLY_INPUT_$*) -j $(THREADS) --out $(CI_DIR)/early_$*

# Floorplan and scan targets
ci-check-%:
	$(MAKE) --no-print-directory layout LEVEL=$(CI_LEVEL) LAYOUT_FINAL=$(CI_STAGE).odb
	@echo "checks/$*.tcl on $(CI_LEVEL) at $(CI_STAGE)"
	@$(call ci_check,$(CI_LEVEL),$*,$(CI_STAGE))

# Every command, option, property and object method of the layout scripts, checks and constraints, looked
# up in OpenROAD.
# A call that OpenROAD lacks, or a line that the check can't read, fails. The router's own calls stand
# behind the procs of ROUTER_PROCS.
ci-openroad-calls:
	@mkdir -p $(CI_DIR)
	@ROUTER_PROCS=$(ROUTER_PROCS) PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -no_splash \
	  checks/openroad_calls.tcl > $(CI_DIR)/openroad_calls.txt 2>&1; status=$$?; \
	  grep -v '^PASS\|^\[INFO' $(CI_DIR)/openroad_calls.txt; \
	  grep -q '^openroad calls: .* 0 failed$$' $(CI_DIR)/openroad_calls.txt && exit $$status; exit 1

# The ECO layer check on its cases, which pass only with each verdict as expected
ci-eco-layers-cases:
	$(MAKE) --no-print-directory eco-layers-cases

# Each step runs in its own make and log, so that a failure ends only that step and one landing reports
# every fault at once. A step that can't run fails.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then verdict=passed; else verdict=failed; fi; \
	  echo "$$step $$verdict $$seconds" >> $(CI_DIR)/steps.txt; \
	  printf '%-24s %-7s %5d s\n' $$step $$verdict $$seconds; \
	  if [ $$status -ne 0 ]; then tail -n 12 $(CI_DIR)/$$step.log | sed 's/^/    /'; fi; \
	done
	@passed=$$(grep -c ' passed ' $(CI_DIR)/steps.txt); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
