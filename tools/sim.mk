# Simulation calls: poppy runs the testbenches of tests/, laypnr writes the netlists of layout databases

SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIME_LIMIT ?= 600

# ASAP7 cell models. The kit describes the RVT cells only. The LVT and SLVT cells have the same function,
# so the testbenches read a run-time copy of each file with the other flavour's names (sim_cell_copy).
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_NAMES := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
  asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
CELL_MODELS := $(foreach name,$(CELL_MODEL_NAMES),$(CELL_MODEL_DIR)/$(name).v)
CELL_COPY_FLAVOURS := $(filter-out R,$(VT_FLAVOURS))
MACRO_MODELS := $(foreach macro,$(MACROS),tb/models/$(macro).v)

# $(call sim_cell_copy,MODEL,FLAVOUR,FILE): MODEL with every RVT cell renamed to FLAVOUR
sim_cell_copy = mkdir -p $(dir $(3)) && sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(2)/g' $(1) > $(3).new && mv $(3).new $(3)

# $(call sim_netlist,DATABASE,FILE): the netlist of a layout database, scan flops included
sim_netlist = rm -f $(2) && mkdir -p $(dir $(2)) \
  && printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(basename $(2))_write.tcl \
  && laypnr -exit -no_init -no_splash -threads $(SIM_THREADS) -log $(basename $(2))_write.log \
    $(basename $(2))_write.tcl > /dev/null \
  && test -s $(2) || { tail -n 20 $(basename $(2))_write.log; exit 1; }

# $(call sim_run,FILE_LIST,TOP,LOG,ARGUMENTS): compile and run in four states; exit 1 on $error or a failed
# assertion. Files without a timescale (the RTL) take the testbenches' 1ns/1ps.
sim_run = timeout $(SIM_TIME_LIMIT) poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) --timescale 1ns/1ps $(4) > $(3) 2>&1

# Gate-level runs: the cells' timing paths and checks are off, so every cell switches without delay
SIM_GATE_ARGUMENTS := -nospecify

# $(call sim_string_parameter,NAME,VALUE): a string parameter of the testbench
sim_string_parameter = -G '$(1)="$(2)"'

# $(call sim_defines,NAME=VALUE ...): macros of the RTL, such as a derivative's ways per set
sim_defines = $(foreach definition,$(1),-D $(definition))
