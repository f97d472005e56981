# As-of join probe engine: synthesis, layout and checks for each level
#
#   make synth LEVEL=asof_lane          netlist build/LEVEL/1_synth.v and its log
#   make equivalence LEVEL=asof_lane [NETLIST=file]   equivalence of a netlist with the RTL
#   make synth-all                      all three levels
#   make layout LEVEL=asof_lane         the layout stages of flow/ up to LAYOUT_FINAL
#   GRADE=1ghz                          any of these for the 1 GHz grade, in build/1ghz
#   DERIVATIVE=4way                     any of these for the four-way derivative, in build/4way
#
# A stage runs again only when the content of its inputs changes: each stage keeps an MD5 stamp of its inputs
# and settings under build/, because a fresh checkout gives every file a new date.

LEVELS := asof_lane asof_dist asof_engine
LEVEL ?= asof_lane

# Speed grades: the same RTL and floorplan at 900 MHz (build/) and at 1 GHz (build/1ghz), each with its
# own constraints (constraints/LEVEL_1ghz_MODE.sdc) and flow settings (flow/LEVEL_1ghz.cfg.tcl, read after
# the level's own)
GRADES := 900mhz 1ghz
GRADE ?= 900mhz
ifeq ($(GRADE),900mhz)
BUILD := build
GRADE_SUFFIX :=
else ifeq ($(GRADE),1ghz)
BUILD := build/1ghz
GRADE_SUFFIX := _1ghz
else
$(error GRADE must be one of $(GRADES))
endif

# Derivatives: DERIVATIVE=4way is the engine at four ways per set, the same RTL read with the macros below,
# built at the 900 MHz grade in build/4way with its own settings and constraints (suffix _4way)
DERIVATIVES := 4way
DERIVATIVE ?=
RTL_DEFINES_4way := ASOF_WAYS=4
ifneq ($(DERIVATIVE),)
ifeq ($(filter $(DERIVATIVE),$(DERIVATIVES)),)
$(error DERIVATIVE must be one of $(DERIVATIVES))
endif
ifneq ($(GRADE),900mhz)
$(error the $(DERIVATIVE) derivative is built at the 900 MHz grade only)
endif
BUILD := build/$(DERIVATIVE)
GRADE_SUFFIX := _$(DERIVATIVE)
endif
RTL_DEFINES := $(RTL_DEFINES_$(DERIVATIVE))
grade_settings = $(if $(GRADE_SUFFIX),flow/$(1)$(GRADE_SUFFIX).cfg.tcl)

.DEFAULT_GOAL := synth
.PHONY: synth synth-all layout views images placement-image checks equivalence equivalence-final FORCE

include tools/tools.mk
-include model/model.mk

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

# Design sources per level
RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL_FILES_asof_lane ?= $(RTL_FILES)
RTL_FILES_asof_dist ?= $(RTL_FILES)
RTL_FILES_asof_engine ?= $(RTL_FILES)
CLOCKS_asof_lane := clk
CLOCKS_asof_dist := clk
CLOCKS_asof_engine := clk ring_clk

# The top takes the partitions as hardened blocks
BLACKBOXES_asof_engine := asof_lane asof_dist
BLOCK_LIBS_asof_engine ?=

# The exclusive-compare tie stays a cell of its own, so that the ECO can move its net
KEEP_MODULES_asof_lane := asof_tie_low
KEEP_INSTANCES_asof_lane := u_exclusive_tie

# Constraints: synthesis times the functional mode
$(foreach level,$(LEVELS),$(eval SYNTH_SDC_$(level) := constraints/$(level)$(GRADE_SUFFIX)_func.sdc))
sdc_files = constraints/$(1)$(GRADE_SUFFIX)_func.sdc constraints/$(1)$(GRADE_SUFFIX)_shift.sdc constraints/$(1)_common.sdc

# Content stamps
# $(call stamp,FILE,INPUTS,SETTINGS): FILE holds the MD5 sums of INPUTS and SETTINGS and is rewritten only when
# they change, so that targets depending on it run again only then.
define stamp
$(shell mkdir -p $(dir $(1)))
$(file >$(1).settings,$(3))
@md5sum $(2) $(1).settings > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis
$(BUILD)/%/1_synth.md5: FORCE
	$(call stamp,$@,$(RTL_FILES_$*) $(call sdc_files,$*) $(SYNTH_TOOL_FILES) $(BLOCK_LIBS_$*),$(call synth_command,$*))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.md5
	@echo "synthesis of $*"
	@$(call synth_command,$*) > $(BUILD)/$*/1_synth.log 2>&1 || { tail -n 30 $(BUILD)/$*/1_synth.log; exit 1; }
	@test -s $@ && touch $@
	@$(call synth_summary,$*)

synth: $(BUILD)/$(LEVEL)/1_synth.v

synth-all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

# Layout stages
# Each entry is SCRIPT:INPUT:OUTPUT, where flow/SCRIPT.tcl turns build/LEVEL/INPUT into build/LEVEL/OUTPUT.
LAYOUT_STAGES ?= floorplan:1_synth.v:2_floorplan.odb pdn:2_floorplan.odb:3_pdn.odb place:3_pdn.odb:4_place.odb \
  spares:4_place.odb:4_spares.odb \
  scan_stitch:4_spares.odb:4_stitch.odb detail:4_stitch.odb:5_detail.odb \
  cts:5_detail.odb:5_cts.odb route:5_cts.odb:5_route.odb finish:5_route.odb:6_final.odb
LAYOUT_FINAL ?= $(lastword $(subst :, ,$(lastword $(LAYOUT_STAGES))))
layout_inputs = flow/setup.tcl flow/gates.tcl flow/spare_plan.tcl flow/$(1).cfg.tcl $(call grade_settings,$(1)) $(call sdc_files,$(1)) \
  $(LAYOUT_TOOL_FILES) $(BLOCK_VIEWS_$(1))

define layout_stage
$$(BUILD)/%/$(3).md5: $$(BUILD)/%/$(2) FORCE
	$$(call stamp,$$@,flow/$(1).tcl $$(BUILD)/$$*/$(2) $$(call layout_inputs,$$*),$$(call flow_environment,$$*))

$$(BUILD)/%/$(3): $$(BUILD)/%/$(3).md5
	@echo "$(1) of $$*"
	@$$(call flow_stage,$$*,$(1)) > /dev/null 2>&1 || { tail -n 30 $$(BUILD)/$$*/$(1).log; exit 1; }
	@test -s $$@ && touch $$@

.PRECIOUS: $$(BUILD)/%/$(3).md5 $$(BUILD)/%/$(3)
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

layout: $(BUILD)/$(LEVEL)/$(LAYOUT_FINAL)

# Partition views for the top, from the routed partition: abstract LEF and a timing model for each corner,
# each corner in a session of its own. The top's layout stages take them, and the partitions' GDS, as inputs.
PARTITIONS := asof_lane asof_dist
VIEW_CORNERS := SS:slow TT:typical FF:fast
view_files = $(BUILD)/$(1)/views/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(word 2,$(subst :, ,$(corner))).lib)
BLOCK_VIEWS_asof_engine := $(foreach block,$(PARTITIONS),$(call view_files,$(block)) $(BUILD)/$(block)/6_final.gds)

define partition_views
$(BUILD)/$(1)/views/views.md5: $(BUILD)/$(1)/6_final.odb FORCE
	$$(call stamp,$$@,flow/abstract.tcl $(BUILD)/$(1)/6_final.odb $$(call layout_inputs,$(1)),$$(call flow_environment,$(1)))

$(call view_files,$(1)) &: $(BUILD)/$(1)/views/views.md5
	@echo "views of $(1)"
	@for corner in $(foreach corner,$(VIEW_CORNERS),$(word 1,$(subst :, ,$(corner)))); do \
	  ABSTRACT_CORNER=$$$$corner $$(call flow_stage,$(1),abstract,abstract_$$$$corner) > /dev/null 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done
	@touch $(call view_files,$(1))

.PRECIOUS: $(BUILD)/$(1)/views/views.md5 $(call view_files,$(1))
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_views,$(level))))
$(foreach block,$(PARTITIONS),$(BUILD)/$(block)/6_final.gds): $(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb

views: $(call view_files,$(LEVEL))

# Pictures of each stage that has a DEF
IMAGE_STAGES := 2_floorplan 3_pdn 4_place 5_detail 5_cts 5_route 6_final
images:
	@for stage in $(IMAGE_STAGES); do \
	  if [ -f $(BUILD)/$(LEVEL)/$$stage.def ]; then \
	    $(call images_command,$(LEVEL),$$stage) > /dev/null 2>&1 || { tail -n 20 $(BUILD)/$(LEVEL)/images_$$stage.log; exit 1; }; \
	    echo "$(BUILD)/$(LEVEL)/images/$$stage.png"; \
	  fi; \
	done

# Cells of one stage without the wiring, in build/LEVEL/images/STAGE_placement.png
IMAGE_STAGE ?= 6_final
placement-image:
	@$(call images_command,$(LEVEL),$(IMAGE_STAGE),flow/placement_image.tcl) > /dev/null 2>&1 || \
	  { tail -n 20 $(BUILD)/$(LEVEL)/placement_image_$(IMAGE_STAGE).log; exit 1; }
	@echo "$(BUILD)/$(LEVEL)/images/$(IMAGE_STAGE)_placement.png"

# Layout checks on one stage, each into build/LEVEL/check_NAME.txt; hold repair is judged after the tree
LAYOUT_CHECKS := floorplan utilization scan_chains vt_share hold_buffers
CHECK_STAGE ?= 6_final
checks:
	@status=0; \
	for check in $(LAYOUT_CHECKS); do \
	  $(call check_command,$(LEVEL),$$check,$(CHECK_STAGE)) > $(BUILD)/$(LEVEL)/check_$$check.txt 2>&1; \
	  check_status=$$?; \
	  grep -h "^FAIL" $(BUILD)/$(LEVEL)/check_$$check.txt; \
	  if [ $$check_status -eq 0 ]; then verdict=passed; else verdict="FAILED (exit $$check_status)"; status=1; fi; \
	  echo "$$check $$verdict: $$(grep -c '^PASS' $(BUILD)/$(LEVEL)/check_$$check.txt) items passed, $$(grep -c '^FAIL' $(BUILD)/$(LEVEL)/check_$$check.txt) failed"; \
	done; \
	exit $$status

# Cell counts of one level, synthesized and placed, into build/LEVEL/cell_counts.txt
cell-counts:
	@$(call check_command,$(LEVEL),cell_counts,$(CHECK_STAGE)) > $(BUILD)/$(LEVEL)/cell_counts.txt 2>&1; \
	  status=$$?; grep -v "^\[\|^read \|generated-by" $(BUILD)/$(LEVEL)/cell_counts.txt; exit $$status

# Hold cells by source at the fast corner, into build/LEVEL/hold_sources.{txt,tsv}
hold-sources:
	@$(call check_command,$(LEVEL),hold_sources,$(or $(HOLD_STAGE),6_final)) > $(BUILD)/$(LEVEL)/hold_sources.txt 2>&1; \
	  status=$$?; grep -v "^\[\|^read \|generated-by" $(BUILD)/$(LEVEL)/hold_sources.txt; exit $$status

# SLVT cells of one level by the worst setup slack through them, into build/LEVEL/vt_slack.txt
vt-slack:
	@$(call check_command,$(LEVEL),vt_slack,$(or $(VT_STAGE),6_final)) > $(BUILD)/$(LEVEL)/vt_slack.txt 2>&1; \
	  status=$$?; grep "^slvt_slack\|rror" $(BUILD)/$(LEVEL)/vt_slack.txt; exit $$status

# Equivalence of a netlist with the RTL
NETLIST ?= $(BUILD)/$(LEVEL)/1_synth.v
EQUIVALENCE_DIR := $(BUILD)/$(LEVEL)/equivalence

equivalence: $(NETLIST)
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	@$(call equivalence_reference,$(LEVEL),$(EQUIVALENCE_DIR)) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@$(call equivalence_netlist,$(LEVEL),$(EQUIVALENCE_DIR),$(NETLIST))
	@if [ -d $(BUILD)/$(LEVEL)/stages ]; then cp -r $(BUILD)/$(LEVEL)/stages $(EQUIVALENCE_DIR)/in/stages; fi
	@$(call equivalence_job,$(LEVEL),$(EQUIVALENCE_DIR))
	@echo "equivalence of $(NETLIST) with the RTL of $(LEVEL)"
	@($(call equivalence_check,$(LEVEL),$(EQUIVALENCE_DIR))) > $(abspath $(EQUIVALENCE_DIR))/check.log 2>&1; \
	  status=$$?; tail -n 2 $(EQUIVALENCE_DIR)/check.log; exit $$status

# Equivalence of the final layout, from a netlist written from its database
equivalence-final:
	@$(call ci_netlist,$(LEVEL),6_final,$(BUILD)/$(LEVEL)/equivalence_final/$(LEVEL).v)
	@$(MAKE) --no-print-directory equivalence NETLIST=$(BUILD)/$(LEVEL)/equivalence_final/$(LEVEL).v

.PRECIOUS: $(BUILD)/%/1_synth.md5

FORCE:

include ci.mk
include tests/tests.mk
include signoff.mk
include flat.mk
include eco.mk
include handoff.mk
include derivatives.mk
