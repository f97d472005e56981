# Tool calls: gatesyn (synthesis), laypnr (place and route), poppy (simulation), eqcheck (equivalence)

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
LEF_DIR ?= $(PLATFORM_DIR)/lef
SIGNOFF_SDC_DIR ?= /opt/signoff

# ASAP7 views
VT_FLAVOURS ?= R L SL
liberty_set = $(foreach flavour,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call liberty_set,SS)
FAST_LIBS := $(call liberty_set,FF)
TYPICAL_LIBS := $(call liberty_set,TT)
MACROS := fakeregfile_32x46 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach flavour,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SETRC_FILE := $(PLATFORM_DIR)/setRC.tcl
CELL_GDS := $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The platform's bars, and the two flops without a scan twin
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
# SLVT is kept to the critical paths by the leakage price of synthesis; synth_vt.txt gives the share per level.
# SYNTH_DONT_USE = *_ASAP7_75t_SL leaves SLVT to layout repair alone.
SYNTH_DONT_USE ?=

# Synthesis: gatesyn
SYNTH_EFFORT ?= high
synth_environment = LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) THREADS=$(THREADS) EFFORT=$(SYNTH_EFFORT) \
  RTL_FILES='$(RTL_FILES_$(1))' SDC_FILE=$(SYNTH_SDC_$(1)) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  BLACKBOXES='$(BLACKBOXES_$(1))' BLOCK_LIBS='$(BLOCK_LIBS_$(1))' \
  KEEP_MODULES='$(KEEP_MODULES_$(1))' KEEP_INSTANCES='$(KEEP_INSTANCES_$(1))' \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' EXTRA_DONT_USE='$(SYNTH_DONT_USE)' \
  SLOW_LIBS='$(SLOW_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' \
  MACRO_LEFS='$(MACRO_LEFS)' SETRC_FILE=$(SETRC_FILE)$(if $(RTL_DEFINES), RTL_DEFINES='$(RTL_DEFINES)')
synth_command = env $(call synth_environment,$(1)) gatesyn tools/synth.tcl
synth_summary = grep -h "FLOW-040" $(BUILD)/$(1)/1_synth.log; cat $(BUILD)/$(1)/synth_vt.txt
SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk

# Place and route: laypnr runs one stage script of flow/ for a level
# The stages reach laypnr's own commands through the procs of ROUTER_PROCS, which flow/setup.tcl sources.
# LAYOUT_TOOL_FILES are the tool files that every layout stage depends on.
ROUTER_PROCS := $(CURDIR)/tools/router.tcl
LAYOUT_TOOL_FILES := tools/tools.mk tools/router.tcl

# $(call flow_stage,LEVEL,STAGE) runs flow/STAGE.tcl with the level's settings in the environment.
flow_environment = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) ROUTER_PROCS=$(ROUTER_PROCS) \
  PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) LEF_DIR=$(LEF_DIR) \
  TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' SETRC_FILE=$(SETRC_FILE) \
  SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' TYPICAL_LIBS='$(TYPICAL_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' \
  BLOCK_LIBS='$(BLOCK_LIBS_$(1))' BLOCK_LEFS='$(BLOCK_LEFS_$(1))' \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' SDC_FILE=$(CURDIR)/constraints/$(1)$(GRADE_SUFFIX)_func.sdc \
  SDC_FUNC=$(CURDIR)/constraints/$(1)$(GRADE_SUFFIX)_func.sdc SDC_SHIFT=$(CURDIR)/constraints/$(1)$(GRADE_SUFFIX)_shift.sdc \
  CELL_GDS='$(CELL_GDS)' LAYOUT_TECH=$(LAYOUT_TECH)$(if $(GRADE_SUFFIX), GRADE_SETTINGS=$(call grade_settings,$(1)))
flow_stage = env $(call flow_environment,$(1)) laypnr -exit -no_init -no_splash -threads $(THREADS) \
  -log $(BUILD)/$(1)/$(or $(3),$(2)).log flow/$(2).tcl

# $(call layout_script,LEVEL,SCRIPT,LOG,SETTINGS) runs any layout script with the level's settings and
# extra VARIABLE=VALUE settings in the environment
layout_script = env $(call flow_environment,$(1)) $(4) laypnr -exit -no_init -no_splash -threads $(THREADS) \
  -log $(3) $(2)

# The metal-only ECO's router options: antennas are cured by metal bridges alone, since diodes or
# repeaters would change the base layers (eco/held_route.tcl reads ECO_ROUTE_OPTIONS)
ECO_ROUTE_SETTINGS := ECO_ROUTE_OPTIONS=-bridge_antennas

# $(call check_command,LEVEL,CHECK,STAGE) runs checks/CHECK.tcl on build/LEVEL/STAGE.odb
check_command = env $(call flow_environment,$(1)) STAGE=$(3) laypnr -exit -no_init -no_splash -threads $(THREADS) \
  checks/$(2).tcl

# Pictures: laypnr draws none, so OpenROAD reads the DEFs with an offscreen display
# $(call images_command,LEVEL,STAGE[,SCRIPT]) draws build/LEVEL/images/STAGE.png with flow/images.tcl, or runs
# another picture script of flow/ on that stage, with its log in build/LEVEL/SCRIPT_STAGE.log
image_script = $(or $(1),flow/images.tcl)
images_command = env $(call flow_environment,$(1)) STAGE=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
  -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(basename $(notdir $(call image_script,$(3))))_$(2).log \
  $(call image_script,$(3))

# Simulation: poppy
SIMULATOR ?= poppy

# Equivalence: eqcheck proves a netlist against the RTL
# The reference is the RTL without the scan outputs, which the layout rewires; scan_en is held at 0.
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real folder of
# build/LEVEL/equivalence with its inputs in in/ below it. The target eqcheck is the Makefile's equivalence.
EQ_WALL_SECONDS ?= 3600
EQ_REMOVED_PORTS ?= scan_out
EQ_IGNORED_CELLS ?= TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL FILLER* DECAP*
equivalence_reference = gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS_$(1)),--lib $(lib)) \
  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) \
  $(foreach definition,$(RTL_DEFINES),-D $(definition)) \
  -o $(2)/in/reference.v --findings $(2)/in/reference.findings $(RTL_FILES_$(1))
equivalence_netlist = tclsh tools/eqcheck/drop_ports.tcl $(3) $(2)/in/netlist.v $(1) $(EQ_REMOVED_PORTS)
equivalence_job = tclsh tools/eqcheck/job.tcl $(2)/job.yaml $(1) '$(CLOCKS_$(1))' $(EQ_WALL_SECONDS) $(THREADS) \
  '$(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS_$(1))' '$(EQ_IGNORED_CELLS)' $(2)/in/netlist.v
equivalence_check = cd $$(realpath $(2)) && eqcheck --config job.yaml

.PHONY: eqcheck
eqcheck: equivalence
