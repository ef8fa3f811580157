# ==============================================================================
# sim.mk                   Simulator commands of the project's own checks
# ==============================================================================
# Called as `make -f tools/sim.mk TARGET FILELIST=... TOP=... LOG=...`.
# FILELIST holds one source file a line, the package first.

SIMULATOR     ?= poppy
SIM_THREADS   ?= 1
SIM_SEED      ?= 1
SIM_TIMEOUT   ?= 300
SIM_ARGS      ?=

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# The clock gate's model takes its latch primitive from the buffer file, so
# both files are read as libraries. They stay in the PDK and are never copied.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

SIM_OPTIONS    := --timescale 1ns/1ps -nospecify \
                  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                  --seed $(SIM_SEED) $(addprefix -v ,$(CELL_MODELS))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# sim may run in two states where a faster simulator is put in; sim-four-state
# must keep X and Z, so it never takes a two-state or register start option.

.PHONY: sim sim-four-state check-vars

check-vars:
	@test -n "$(FILELIST)" -a -n "$(TOP)" -a -n "$(LOG)" || \
	    { echo "sim.mk: FILELIST, TOP and LOG must be set" >&2; exit 2; }
	@test -f "$(FILELIST)" || { echo "sim.mk: no file list $(FILELIST)" >&2; exit 2; }
	@for model in $(CELL_MODELS); do \
	    test -f $$model || { echo "sim.mk: no cell model $$model" >&2; exit 2; }; \
	done

sim: check-vars
	timeout $(SIM_TIMEOUT) $(SIMULATOR) sim $(SIM_OPTIONS) --top $(TOP) \
	    -f $(FILELIST) $(SIM_ARGS) > $(LOG) 2>&1

sim-four-state: check-vars
	timeout $(SIM_TIMEOUT) $(SIMULATOR) sim $(SIM_OPTIONS) --top $(TOP) \
	    -f $(FILELIST) $(SIM_ARGS) > $(LOG) 2>&1
