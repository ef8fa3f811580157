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

# Gate-level runs read every cell group. The kit models its RVT cells alone,
# so the caller writes shells for the LVT and SLVT masters (print-gate-models).
GATE_CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_, \
                    SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v \
                    AO_RVT_TT_201020.v OA_RVT_TT_201020.v)

BASE_OPTIONS   := --timescale 1ns/1ps -nospecify \
                  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED)
SIM_OPTIONS    := $(BASE_OPTIONS) $(addprefix -v ,$(CELL_MODELS))
GATE_OPTIONS   := $(BASE_OPTIONS) $(addprefix -v ,$(GATE_CELL_MODELS))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# sim may run in two states where a faster simulator is put in; sim-four-state
# and sim-gates must keep X and Z, so they never take a two-state or register
# start option.

.PHONY: sim sim-four-state sim-gates print-gate-models check-vars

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

sim-gates: check-vars
	@for model in $(GATE_CELL_MODELS); do \
	    test -f $$model || { echo "sim.mk: no cell model $$model" >&2; exit 2; }; \
	done
	timeout $(SIM_TIMEOUT) $(SIMULATOR) sim $(GATE_OPTIONS) --top $(TOP) \
	    -f $(FILELIST) $(SIM_ARGS) > $(LOG) 2>&1

print-gate-models:
	@echo $(GATE_CELL_MODELS)
