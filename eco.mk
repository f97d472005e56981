# Exclusive-compare revision, made as an ECO on the frozen base
#
#   make eco-source      the frozen RTL and testbench with the patches of eco/ applied, in build/eco/src
#   make eco-synth       synthesis of the patched lane, the reference for equivalence
#   make eco-layout      the metal-only ECO on the lane's final database, to build/eco/asof_lane/6_final.*
#   make eco-views       the ECO lane's views for the top
#   make eco-top         the top's final database with the ECO lane inside, to build/eco/asof_engine
#   make eco             all of the above
#   make eco-checks      the ECO against the base: its cell count, the wiring it left alone and the layers it may not change
#   make eco-layers-cases  the layer check on pairs of small GDS files, each with the verdict that it must give
#
# The base RTL, constraints and flow stay as they are, so that make still rebuilds the base databases.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BENCH_FILES := $(sort $(wildcard tb/*.sv tb/models/*.v))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter-out rtl/asof_tie_low.sv,$(RTL_FILES)))

.PHONY: eco eco-source eco-synth eco-layout eco-views eco-top eco-cells eco-wiring eco-layers eco-checks eco-layers-cases

# Patched copy of the sources
$(ECO_SRC)/source.md5: FORCE
	$(call stamp,$@,$(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/source.md5
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch --quiet --forward --strip=1 --directory=$(ECO_SRC) < $$patch || { echo "patch $$patch does not apply"; exit 1; }; \
	done
	@echo "sources of the exclusive-compare revision in $(ECO_SRC)"
	@touch $@

eco-source: $(ECO_SRC)/applied

# Synthesis of the patched lane. The tie cell is gone, so nothing is kept apart.
eco-synth: eco-source
	@$(MAKE) --no-print-directory synth LEVEL=asof_lane BUILD=$(ECO_DIR) \
	  RTL_FILES_asof_lane='$(ECO_RTL_FILES)' KEEP_MODULES_asof_lane= KEEP_INSTANCES_asof_lane=

# The ECO on the frozen lane, in metal only: the script connects the compare group's spares and lists
# the nets whose connections changed, which are then routed while every other net keeps its wiring.
# $(call held_route,LEVEL,DIR,BASE_DEF) routes DIR/patched.def, in which the changed nets (DIR/changed_nets.txt)
# have no wiring left, writes DIR/6_final.* and compares every other net and section with the base DEF
# in DIR/held_nets.txt.
HELD_SCRIPTS := eco/held_route.tcl eco/splice_routes.tcl eco/held_nets.tcl eco/def_nets.tcl
held_route = $(call layout_script,$(1),eco/held_route.tcl,$(2)/held_route.log,ECO_DIR=$(2) $(ECO_ROUTE_SETTINGS)) \
    > /dev/null 2>&1 || { tail -n 30 $(2)/held_route.log; exit 1; }; \
  $(call layout_script,$(1),eco/splice_routes.tcl,$(2)/splice_routes.log,ECO_DIR=$(2)) > /dev/null 2>&1 \
    || { tail -n 30 $(2)/splice_routes.log; exit 1; }; \
  tclsh eco/held_nets.tcl $(3) $(2)/6_final.def $(2)/rewired_nets.txt $(2)/held_nets.txt \
    || { cat $(2)/held_nets.txt; exit 1; }

ECO_LANE := $(ECO_DIR)/asof_lane
$(ECO_LANE)/patched.md5: $(BUILD)/asof_lane/6_final.odb FORCE
	$(call stamp,$@,eco/exclusive_compare.tcl $(BUILD)/asof_lane/6_final.odb $(BUILD)/asof_lane/1_synth.v \
	  $(call layout_inputs,asof_lane),$(call flow_environment,asof_lane))

$(ECO_LANE)/patched.def: $(ECO_LANE)/patched.md5
	@echo "exclusive-compare ECO of asof_lane"
	@mkdir -p $(ECO_LANE)
	@$(call layout_script,asof_lane,eco/exclusive_compare.tcl,$(ECO_LANE)/eco.log,ECO_DIR=$(ECO_LANE)) \
	  > /dev/null 2>&1 || { tail -n 30 $(ECO_LANE)/eco.log; exit 1; }
	@test -s $@ && touch $@

$(ECO_LANE)/6_final.md5: $(ECO_LANE)/patched.def FORCE
	$(call stamp,$@,$(HELD_SCRIPTS) $(ECO_LANE)/patched.def $(BUILD)/asof_lane/6_final.def \
	  $(BUILD)/asof_lane/6_final_scan_chains.txt $(call layout_inputs,asof_lane),$(call flow_environment,asof_lane))

# The register was a spare flop in its chain already, so the chains are the base's
$(ECO_LANE)/6_final.odb: $(ECO_LANE)/6_final.md5
	@echo "routing of the changed nets of asof_lane"
	@$(call held_route,asof_lane,$(ECO_LANE),$(BUILD)/asof_lane/6_final.def)
	@cp $(BUILD)/asof_lane/6_final_scan_chains.txt $(ECO_LANE)/6_final_scan_chains.txt
	@test -s $@ && touch $@

eco-layout: eco-synth
	@$(MAKE) --no-print-directory $(ECO_LANE)/6_final.odb

# Views of the ECO lane, each corner in a session of its own as for the base
ECO_LANE_VIEWS := $(patsubst $(BUILD)/asof_lane/%,$(ECO_LANE)/%,$(call view_files,asof_lane))
$(ECO_LANE)/views/views.md5: $(ECO_LANE)/6_final.odb FORCE
	$(call stamp,$@,flow/abstract.tcl $(ECO_LANE)/6_final.odb $(call layout_inputs,asof_lane),$(call flow_environment,asof_lane))

$(ECO_LANE_VIEWS) &: $(ECO_LANE)/views/views.md5
	@echo "views of the exclusive-compare asof_lane"
	@for corner in $(foreach corner,$(VIEW_CORNERS),$(word 1,$(subst :, ,$(corner)))); do \
	  $(call layout_script,asof_lane,flow/abstract.tcl,$(ECO_LANE)/abstract_$$corner.log,BUILD_DIR=$(ECO_LANE) ABSTRACT_CORNER=$$corner) \
	    > /dev/null 2>&1 || { tail -n 30 $(ECO_LANE)/abstract_$$corner.log; exit 1; }; \
	done
	@touch $(ECO_LANE_VIEWS)

eco-views: eco-layout
	@$(MAKE) --no-print-directory $(ECO_LANE_VIEWS)

# The top's own database is unchanged; its GDS takes the ECO lane's
ECO_TOP := $(ECO_DIR)/asof_engine
$(ECO_TOP)/6_final.md5: FORCE
	$(call stamp,$@,eco/top_gds.tcl $(BUILD)/asof_engine/6_final.odb $(ECO_LANE)/6_final.gds $(BUILD)/asof_dist/6_final.gds,)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.md5
	@echo "top with the exclusive-compare lane"
	@$(call layout_script,asof_engine,eco/top_gds.tcl,$(ECO_TOP)/top_gds.log,ECO_DIR=$(ECO_TOP) ECO_LANE_GDS=$(ECO_LANE)/6_final.gds) \
	  > /dev/null 2>&1 || { tail -n 30 $(ECO_TOP)/top_gds.log; exit 1; }
	@test -s $@ && touch $@

eco-top: eco-views
	@$(MAKE) --no-print-directory $(ECO_TOP)/6_final.gds

eco: eco-top eco-cells

# The ECO's cells against the base, at most 200 a lane: every cell on a net whose connections changed,
# and every cell added, removed, resized or moved
ECO_CELL_LIMIT := 200
eco-cells: eco-layout
	@tclsh checks/eco_cells.tcl $(BUILD)/asof_lane/6_final.def $(ECO_LANE)/6_final.def $(ECO_CELL_LIMIT) \
	  $(ECO_LANE)/eco_cells.txt count

# The clock nets and the power grid keep their wiring, except where the ECO changed a net's connections
eco-wiring: eco-layout
	@tclsh checks/eco_cells.tcl $(BUILD)/asof_lane/6_final.def $(ECO_LANE)/6_final.def $(ECO_CELL_LIMIT) \
	  $(ECO_LANE)/eco_wiring.txt wiring

# The lane's and the top's GDS, layer by layer: only the ten ECO masks, V1, M2, V2, M3, V3, M4, V4, M5, V5 and
# M6, may differ; M1 and every layer below it, V6 and every layer above it, and every marker must be the same
PYTHON_EXE ?= python3
ECO_LAYER_LEVELS := asof_lane asof_engine
eco-layers: eco-top
	@status=0; for level in $(ECO_LAYER_LEVELS); do \
	  report=$(ECO_DIR)/$$level/eco_layers; rm -f $$report.txt; echo "ECO layers of $$level"; \
	  $(PYTHON_EXE) checks/eco_layers.py $(BUILD)/$$level/6_final.gds $(ECO_DIR)/$$level/6_final.gds $$report.txt \
	    --tech $(LAYOUT_TECH) --threads $(THREADS) > $$report.log 2>&1 || status=1; \
	  tail -n 1 $$report.txt 2>/dev/null || { tail -n 20 $$report.log; status=1; }; \
	done; exit $$status

eco-checks: eco-cells eco-wiring eco-layers

# The layer check's cases: a base GDS of one cell and ECO files that change it on the ECO masks only, which
# must pass, or on M1, M1's pins, V6, M7 or the fins, which must fail naming those layers
eco-layers-cases:
	@$(PYTHON_EXE) tests/cases/eco_layers_cases.py $(BUILD)/eco_layers_cases --tech $(LAYOUT_TECH) --python $(PYTHON_EXE)
