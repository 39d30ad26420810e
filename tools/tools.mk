# SYNTHESIS
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)

# Price of leakage in the threshold mix, 0.04 by default. Raise it for a level whose SLVT share passes 35%.
SYNTH_LEAK_PRICE_cluster_tile ?= 0.04
SYNTH_LEAK_PRICE_cluster_merger ?= 0.04
SYNTH_LEAK_PRICE_supercluster_builder ?= 0.04

# $(call synth_settings,LEVEL): what decides the netlist beside the sources (threads do not)
synth_settings = $(SYNTH_VERSION) leak_price=$(SYNTH_LEAK_PRICE_$(1))

# $(call synth_command,LEVEL,OUT_DIR)
synth_command = SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE_$(1)) $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(RTL_DIR) $(2) $(THREADS)

# $(call synth_lint_command,TOP,MODELS,SOURCES)
synth_lint_command = $(SYNTH_EXE) lint --top $(1) $(addprefix --ours ,$(2)) --threads $(THREADS) $(3)

# PLACE AND ROUTE
# The flow runs the router in place of openroad; the layout scripts keep to OpenROAD's commands.
PNR_EXE := /usr/local/bin/laypnr
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null)

# SIMULATION
SIM_EXE := poppy
SIM_VERSION := $(shell $(SIM_EXE) --version 2>/dev/null)

# $(call sim_command,FILE_LIST,TOP,SEED)
sim_command = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3)

# $(call check_sim_command,FILE_LIST,TOP,SEED): the project's own checks, four-state from X, with the cells'
# timing blocks off and at most THREADS threads
check_sim_command = $(call sim_command,$(1),$(2),$(3)) -nospecify --threads $(THREADS) --build-threads $(THREADS)

# EQUIVALENCE
EQUIV_EXE := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_EXE) --version 2>/dev/null)
EQUIV_SCRIPT := tools/equiv.py

# Wall-clock budget of one level's check in seconds. A run that ends without an answer fails.
EQUIV_BUDGET_S ?= 300

# Functions only, so one corner serves. Every threshold flavour is read because the netlists mix them.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib))

# $(call equiv_command,LEVEL,WORK_DIR,NETLIST,STAGES_DIR,MACROS,BOXES,CLOCKS,HELD_INPUTS,REMOVED_OUTPUTS,SOURCES[,CONSTANT_OUTPUTS])
equiv_command = python3 $(EQUIV_SCRIPT) --level $(1) --work $(2) --netlist $(3) --stages $(4) \
  $(addprefix --lib ,$(EQUIV_CELL_LIBS) $(foreach macro,$(5),$(EQUIV_LIB_DIR)/$(macro).lib)) $(addprefix --box ,$(6)) \
  $(addprefix --clock ,$(7)) $(addprefix --hold ,$(8)) $(addprefix --remove-port ,$(9)) \
  $(foreach bits,$(11),--constant-output '$(bits)') \
  $(if $(EQUIV_RESET),--reset $(EQUIV_RESET) --reset-cycles $(EQUIV_RESET_CYCLES)) \
  --budget $(EQUIV_BUDGET_S) --threads $(THREADS) --synth-exe $(SYNTH_EXE) --equiv-exe $(EQUIV_EXE) $(10)
