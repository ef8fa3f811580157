# ==============================================================================
# tools.mk                 Tool invocations for every flow step
# ==============================================================================

# ------------------------------------------------------------------------------
# Threads
# ------------------------------------------------------------------------------
TOOL_THREADS ?= 4

# ------------------------------------------------------------------------------
# Synthesis effort
# ------------------------------------------------------------------------------
# The top's allocator and crossbar logic sits at the edge of the core clock, and
# high effort keeps the better of two builds.
SYNTH_EFFORT ?= high

# ------------------------------------------------------------------------------
# Synthesis: gatesyn
# ------------------------------------------------------------------------------
# $(call run_synthesis,LEVEL,FILES,SDC,OUTDIR,BLOCK_LIBS,BLACKBOXES)
define run_synthesis
	mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_LIBS="$(SLOW_LIBS) $(5)" SYNTH_BLACKBOX="$(6)" SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	gatesyn --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -20 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(4)/synth.log
endef

# Reference of the RTL for the equivalence check, with the scan outputs off.
# $(call run_reference,LEVEL,FILES,OUTDIR,BLACKBOXES)
define run_reference
	gatesyn ref --top $(1) --remove-port scan_out \
	  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
	  -o $(3)/reference.v --findings $(3)/reference.findings $(2) > $(3)/reference.log 2>&1 \
	  || { tail -20 $(3)/reference.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Place and route: laypnr
# ------------------------------------------------------------------------------
# The routed top's repair and the clock nets' layers use the router's own
# commands, kept in hooks.
# $(call run_layout,SCRIPT,LOG)
define run_layout
	ROUTE_REPAIR_HOOK=$(abspath tools/route_repair.tcl) NET_ROUTING_HOOK=$(abspath tools/net_routing.tcl) laypnr -exit -no_splash -threads $(TOOL_THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# Layout views of a placed partition for the top's trial.
# $(call run_abstract,SCRIPT,LOG)
run_abstract = $(run_layout)

# ------------------------------------------------------------------------------
# Equivalence: eqcheck
# ------------------------------------------------------------------------------
# Runs in the real folder that holds the job, with the inputs one folder below.
# Only exit 0 is a proof: 1 is a difference, 2 no answer.
# $(call run_equivalence,TOP,RESET,FOLDER)
define run_equivalence
	tclsh tools/equivalence_job.tcl $(1) $(2) $(3) $(SLOW_LIBS)
	cd $(3) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; exit $$status
endef

# ------------------------------------------------------------------------------
# Simulation: Poppy
# ------------------------------------------------------------------------------
# $(call run_simulation,FILELIST,TOP,SEED)
define run_simulation
	poppy sim -f $(1) --top $(2) --seed $(3)
endef

# ------------------------------------------------------------------------------
# GDS merge: KLayout
# ------------------------------------------------------------------------------
# The technology file names its LEFs relative to the DEF's folder, so it is
# written there. The SRAM has no layout and stays an empty cell.
# $(call run_gds_merge,LEVEL,FOLDER,LEFS,GDS_FILES,LOG)
define run_gds_merge
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(abspath $(3)) --reference-dir $(2) > $(5) 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/$(1).def \
	  -rd in_files="$(abspath $(4))" -rd seal_file="" -rd out_file=$(2)/$(1).gds \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(5) 2>&1 \
	  || { rm -f $(2)/$(1).gds; tail -20 $(5); exit 1; }
endef

# ------------------------------------------------------------------------------
# Layout picture: OpenROAD
# ------------------------------------------------------------------------------
# The router draws no picture, so OpenROAD reads the DEF and draws it off screen.
# $(call run_layout_image,LEVEL,DEF,PNG,LOG)
define run_layout_image
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$($(1)_BLOCK_LEFS)" \
	IMAGE_DEF=$(2) IMAGE_PNG=$(3) IMAGE_WIDTH=$(firstword $($(1)_IMAGE)) IMAGE_LAYERS="$(wordlist 2,9,$($(1)_IMAGE))" \
	openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit scripts/layout_image.tcl > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
	test -s $(3)
endef
