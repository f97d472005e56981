# Hand-off to chip integration: make handoff writes, for the base and the exclusive-compare revision, the
# engine's and each partition's GDS, LEF, Liberty, routed netlist, SPEF and SDC into build/handoff/REVISION.
# It builds the base layouts and the ECO first through their own rules.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_REVISIONS := base exclusive_compare
HANDOFF_LEVELS := asof_engine $(PARTITIONS)
HANDOFF_MODES := func shift
# One port of each interface for the engine's port figures
HANDOFF_PORTS := probe0_valid insert0_key[0] ring_in_valid result0_valid probe0_ready ring_out_valid

handoff_role = $(word 2,$(subst :, ,$(filter $(1):%,$(VIEW_CORNERS))))
handoff_corners := $(foreach corner,$(VIEW_CORNERS),$(word 1,$(subst :, ,$(corner))))
handoff_roles := $(foreach corner,$(VIEW_CORNERS),$(word 2,$(subst :, ,$(corner))))

# Where each level of a revision comes from. The ECO changes only the lane; its top keeps the base
# top's database, with only the GDS merged anew.
handoff_source_base = $(BUILD)/$(1)
handoff_source_exclusive_compare = $(if $(filter asof_lane,$(1)),$(ECO_LANE),$(BUILD)/$(1))
handoff_gds_base = $(BUILD)/$(1)/6_final.gds
handoff_gds_exclusive_compare = $(if $(filter asof_engine,$(1)),$(ECO_TOP),$(call handoff_source_exclusive_compare,$(1)))/6_final.gds
handoff_block_views = $(foreach block,$(PARTITIONS),$(block) $(call handoff_source_$(1),$(block))/views)
handoff_block_libs = $(foreach block,$(PARTITIONS),$(call handoff_source_$(1),$(block))/views/$(block)_$(2).lib)

# The final database writes the GDS, netlist and parasitics beside it
$(BUILD)/asof_engine/6_final.gds $(ECO_LANE)/6_final.gds: %/6_final.gds: %/6_final.odb

handoff_inputs = flow/setup.tcl flow/handoff_setup.tcl flow/$(1).cfg.tcl $(call sdc_files,$(1)) $(LAYOUT_TOOL_FILES)

# $(call handoff_session,REVISION,LEVEL,SCRIPT,LOG,SETTINGS)
handoff_session = $(call layout_script,$(2),flow/$(3).tcl,$(4),BUILD_DIR=$(call handoff_source_$(1),$(2)) \
  HANDOFF_BLOCK_VIEWS='$(if $(filter asof_engine,$(2)),$(call handoff_block_views,$(1)))' \
  HANDOFF_PORTS='$(if $(filter asof_engine,$(2)),$(HANDOFF_PORTS))' $(5)) > /dev/null 2>&1 || { tail -n 30 $(4); exit 1; }

# Copies: GDS, the partitions' views, netlists, and the one extraction under each corner's name
define handoff_copies
$(HANDOFF_DIR)/$(1)/gds/$(2).gds: $(call handoff_gds_$(1),$(2))
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_DIR)/$(1)/netlist/$(2).v: $(call handoff_source_$(1),$(2))/6_final.odb
	@mkdir -p $$(@D) && cp $$(<D)/6_final.v $$@

$(foreach role,$(handoff_roles),$(HANDOFF_DIR)/$(1)/spef/$(2)_$(role).spef): \
  $(HANDOFF_DIR)/$(1)/spef/$(2)_%.spef: $(call handoff_source_$(1),$(2))/6_final.odb
	@mkdir -p $$(@D) && cp $$(<D)/6_final.spef $$@

$(if $(filter $(2),$(PARTITIONS)),
$(HANDOFF_DIR)/$(1)/lef/$(2).lef: $(call handoff_source_$(1),$(2))/views/$(2).lef
	@mkdir -p $$(@D) && cp $$< $$@

$(foreach role,$(handoff_roles),$(HANDOFF_DIR)/$(1)/lib/$(2)_$(role).lib): \
  $(HANDOFF_DIR)/$(1)/lib/$(2)_%.lib: $(call handoff_source_$(1),$(2))/views/$(2)_%.lib
	@mkdir -p $$(@D) && cp $$< $$@
)
endef

# The engine's timing model at one corner, each in a session of its own, with its port figures; the slow
# corner's session also writes the chip's abstract
define handoff_model
$(HANDOFF_DIR)/$(1)/lib/asof_engine_$(3).lib $(HANDOFF_WORK)/$(1)/asof_engine_ports_$(3).txt \
  $(if $(filter SS,$(2)),$(HANDOFF_DIR)/$(1)/lef/asof_engine.lef) &: \
  $(call handoff_source_$(1),asof_engine)/6_final.odb $(call handoff_block_libs,$(1),$(3)) \
  flow/handoff_model.tcl $(call handoff_inputs,asof_engine)
	@echo "engine model of $(1) at $(2)"
	@mkdir -p $(HANDOFF_DIR)/$(1)/lib $(HANDOFF_DIR)/$(1)/lef $(HANDOFF_WORK)/$(1)
	@$$(call handoff_session,$(1),asof_engine,handoff_model,$(HANDOFF_WORK)/$(1)/asof_engine_model_$(2).log,\
	  HANDOFF_CORNER=$(2) HANDOFF_LIB=$(HANDOFF_DIR)/$(1)/lib/asof_engine_$(3).lib \
	  HANDOFF_LEF=$(if $(filter SS,$(2)),$(HANDOFF_DIR)/$(1)/lef/asof_engine.lef) \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)/asof_engine_ports_$(3).txt)

# The model alone, timed with the engine's standalone functional constraints, against the top's own slacks
$(HANDOFF_WORK)/$(1)/asof_engine_model_$(3).checked: $(HANDOFF_DIR)/$(1)/lib/asof_engine_$(3).lib \
  $(HANDOFF_DIR)/$(1)/sdc/asof_engine_func_$(3).sdc $(HANDOFF_WORK)/$(1)/asof_engine_func_$(3).slacks \
  $(HANDOFF_DIR)/$(1)/netlist/asof_engine.v flow/handoff_model_check.tcl flow/handoff_setup.tcl
	@$$(call handoff_session,$(1),asof_engine,handoff_model_check,$(HANDOFF_WORK)/$(1)/asof_engine_model_$(2)_check.log,\
	  HANDOFF_CORNER=$(2) HANDOFF_LIB=$(HANDOFF_DIR)/$(1)/lib/asof_engine_$(3).lib \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/sdc/asof_engine_func_$(3).sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)/asof_engine_func_$(3).slacks \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/netlist/asof_engine.v HANDOFF_HARNESS=$(HANDOFF_WORK)/$(1)/asof_engine_harness.v \
	  HANDOFF_CHECKED=$$@)
endef

# A level's constraints of one mode at one corner, written to stand alone, then read back alone
define handoff_sdc
$(HANDOFF_DIR)/$(1)/sdc/$(2)_$(3)_$(5).sdc $(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(5).slacks &: \
  $(call handoff_source_$(1),$(2))/6_final.odb $(if $(filter asof_engine,$(2)),$(call handoff_block_libs,$(1),$(5))) \
  flow/handoff_sdc.tcl $(call handoff_inputs,$(2))
	@echo "$(3) constraints of $(2), $(1), at $(4)"
	@mkdir -p $(HANDOFF_DIR)/$(1)/sdc $(HANDOFF_WORK)/$(1)
	@$$(call handoff_session,$(1),$(2),handoff_sdc,$(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(4).log,\
	  HANDOFF_CORNER=$(4) HANDOFF_MODE=$(3) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/sdc/$(2)_$(3)_$(5).sdc \
	  HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(5).slacks)

$(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(5).checked: $(HANDOFF_DIR)/$(1)/sdc/$(2)_$(3)_$(5).sdc \
  $(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(5).slacks flow/handoff_sdc_check.tcl flow/handoff_setup.tcl
	@$$(call handoff_session,$(1),$(2),handoff_sdc_check,$(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(4)_check.log,\
	  HANDOFF_CORNER=$(4) HANDOFF_MODE=$(3) HANDOFF_SDC=$$< HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(5).slacks \
	  HANDOFF_CHECKED=$$@)
endef

handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(1)/gds/$(level).gds $(HANDOFF_DIR)/$(1)/lef/$(level).lef \
    $(HANDOFF_DIR)/$(1)/netlist/$(level).v \
    $(foreach role,$(handoff_roles),$(HANDOFF_DIR)/$(1)/lib/$(level)_$(role).lib $(HANDOFF_DIR)/$(1)/spef/$(level)_$(role).spef \
      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/sdc/$(level)_$(mode)_$(role).sdc))) \
  $(HANDOFF_DIR)/$(1)/lib/asof_engine_ports.txt
handoff_checks = $(foreach level,$(HANDOFF_LEVELS),$(foreach role,$(handoff_roles),$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_WORK)/$(1)/$(level)_$(mode)_$(role).checked))) \
  $(foreach role,$(handoff_roles),$(HANDOFF_WORK)/$(1)/asof_engine_model_$(role).checked)

define handoff_revision
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(1),$(level))))
$(foreach corner,$(handoff_corners),$(eval $(call handoff_model,$(1),$(corner),$(call handoff_role,$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(handoff_corners),\
  $(eval $(call handoff_sdc,$(1),$(level),$(mode),$(corner),$(call handoff_role,$(corner)))))))

$(HANDOFF_DIR)/$(1)/lib/asof_engine_ports.txt: $(foreach role,$(handoff_roles),$(HANDOFF_WORK)/$(1)/asof_engine_ports_$(role).txt)
	@cat $$^ > $$@

$(HANDOFF_DIR)/$(1)/README.txt: $(call handoff_files,$(1)) $(call handoff_checks,$(1)) flow/handoff_notes.tcl
	@tclsh flow/handoff_notes.tcl $(1) $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	@echo "hand-off views of $(1) in $(HANDOFF_DIR)/$(1)"
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff handoff-views

# The base layouts first, partitions with their views ahead of the top, then the ECO on them, then the
# hand-off views of both
handoff:
	@for level in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory layout views LEVEL=$$level || exit 1; \
	done
	@$(MAKE) --no-print-directory layout LEVEL=asof_engine
	@$(MAKE) --no-print-directory eco-top
	@start=$$(date +%s); $(MAKE) --no-print-directory handoff-views \
	  && echo "hand-off views written in $$(( $$(date +%s) - start )) s"

handoff-views: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/README.txt)

# Tables of the integration notes for this grade, from the base revision's views, with RUN in their titles.
# The check keeps the committed file's run label and fails on any other difference or a missing input.
INTEGRATION_TABLES := doc/integration_tables_$(GRADE).rst
RUN ?= the current build
integration_tables = python3 doc/integration_tables.py --grade $(GRADE) --views $(HANDOFF_DIR)/base

.PHONY: integration-tables integration-tables-check

integration-tables:
	@$(integration_tables) --run '$(RUN)' --output $(INTEGRATION_TABLES)

integration-tables-check:
	@$(integration_tables) --check $(INTEGRATION_TABLES)
