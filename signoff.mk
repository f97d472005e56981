# Whole sign-off: make signoff builds every level to GDS from the checkout, runs the sign-off command on
# each level (partitions first, since the top's levels check reads their runs), and then the project's
# own scripts. The exclusive-compare ECO follows on the base databases, with its lane's and top's runs,
# its scan shift, its flat timing, its cell count, the wiring that it left alone and its layers, and last
# the hand-off views of both revisions, against which the integration notes' tables are checked. Each
# step runs in its own make and log, and prints a line; a step that can't run fails.

SIGNOFF_RUN_DIR := $(BUILD)/signoff-steps
SIGNOFF_LEVEL_ORDER := asof_lane asof_dist asof_engine

SIGNOFF_STEPS := $(foreach level,$(SIGNOFF_LEVEL_ORDER),build-$(level)) \
  $(foreach level,$(SIGNOFF_LEVEL_ORDER),run-$(level)$(GRADE_SUFFIX)) \
  $(foreach level,$(SIGNOFF_LEVEL_ORDER),scan-$(level)) \
  reset flat \
  $(foreach level,$(SIGNOFF_LEVEL_ORDER),checks-$(level)) \
  build-eco run-asof_lane$(GRADE_SUFFIX)_eco run-asof_engine$(GRADE_SUFFIX)_eco scan-eco flat-eco eco-checks handoff

# Layout to the final database and GDS; a partition also writes its views for the top
signoff-build-%:
	$(MAKE) --no-print-directory layout LEVEL=$*
	$(if $(filter $*,$(PARTITIONS)),$(MAKE) --no-print-directory views LEVEL=$*)

# The sign-off command, whole, into its own folder under build/signoff. Only SIGNOFF PASS passes the step:
# an open verdict exits 0 but is not signed off. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
signoff-run-%:
	@signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_RUN_DIR)/verdict_$*.txt 2>&1; \
	status=$$?; cat $(SIGNOFF_RUN_DIR)/verdict_$*.txt; \
	test $$status -eq 0 && grep -q '^SIGNOFF PASS' $(SIGNOFF_RUN_DIR)/verdict_$*.txt

signoff-scan-%:
	$(MAKE) --no-print-directory scan-sim LEVEL=$* SCAN_STAGE=6_final

# The exclusive-compare revision: the ECO on the base databases and its scan shift
signoff-build-eco:
	$(MAKE) --no-print-directory eco

signoff-scan-eco:
	$(MAKE) --no-print-directory scan-sim LEVEL=asof_lane SCAN_STAGE=6_final SCAN_INPUTS=$(ECO_DIR)

signoff-flat-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat_timing_eco \
	  FLAT_NETLIST_asof_lane=$(ECO_DIR)/asof_lane/6_final.v FLAT_SPEF_asof_lane=$(ECO_DIR)/asof_lane/6_final.spef

# Its cell count, the wiring that it left alone and the layers below M1 against the base
signoff-eco-checks:
	$(MAKE) --no-print-directory eco-checks

# The hand-off views of both revisions, from the databases above, and the integration notes' tables of
# this grade against them
signoff-handoff:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory integration-tables-check

signoff-reset:
	$(MAKE) --no-print-directory reset-sim

signoff-flat:
	$(MAKE) --no-print-directory flat-timing

signoff-checks-%:
	$(MAKE) --no-print-directory checks LEVEL=$* CHECK_STAGE=6_final

.PHONY: signoff signoff-grade signoff-reset signoff-flat signoff-build-eco signoff-scan-eco signoff-flat-eco signoff-eco-checks signoff-handoff

# Both grades, side by side, each into build/signoff-GRADE.txt; SIGNOFF_GRADES=1ghz runs one
SIGNOFF_GRADES ?= $(GRADES)
signoff:
	@mkdir -p build; \
	pids=; for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade > build/signoff-$$grade.txt 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(SIGNOFF_GRADES); do echo "grade $$grade"; cat build/signoff-$$grade.txt; done; \
	exit $$status

signoff-grade:
	@rm -rf $(SIGNOFF_RUN_DIR) && mkdir -p $(SIGNOFF_RUN_DIR)
	@for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory signoff-$$step > $(SIGNOFF_RUN_DIR)/$$step.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then verdict=passed; else verdict=failed; fi; \
	  echo "$$step $$verdict $$seconds" >> $(SIGNOFF_RUN_DIR)/steps.txt; \
	  printf '%-24s %-7s %5d s\n' $$step $$verdict $$seconds; \
	  grep -h '^SIGNOFF ' $(SIGNOFF_RUN_DIR)/$$step.log | sed 's/^/    /'; \
	  if [ $$status -ne 0 ]; then tail -n 12 $(SIGNOFF_RUN_DIR)/$$step.log | sed 's/^/    /'; fi; \
	done
	@passed=$$(grep -c ' passed ' $(SIGNOFF_RUN_DIR)/steps.txt); \
	failed=$$(( $(words $(SIGNOFF_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
