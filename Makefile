# ==============================================================================
# Makefile                 Synthesis, layout, checks and CI
# ==============================================================================

include tools/tools.mk

BUILD          ?= build
DESIGNS        ?= designs
STOCK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR   := $(abspath $(BUILD))/platform/asap7

# Slow-corner views for synthesis and the equivalence check, SRAM last
slow_views = INVBUF_$(1)_SS_nldm_220122.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz \
             AO_$(1)_SS_nldm_211120.lib.gz OA_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib
SLOW_LIBS := $(foreach flavour,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(call slow_views,$(flavour)))) \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json 2> /dev/null)
need_design  = @test -n "$(call design_files,$(1))" || { echo "no RTL files listed in $(DESIGNS)/$(1).json"; exit 1; }

cwr_packer_SDC        := constraints/cwr_packer_func.sdc
cwr_packer_BLACKBOXES :=
cwr_packer_BLOCK_LEFS :=
cwr_packer_BLOCK_LIBS :=

cwr_SDC        := constraints/cwr_func.sdc
cwr_BLACKBOXES := cwr_packer
cwr_BLOCK_LEFS := $(abspath $(BUILD))/cwr_packer/abstract/cwr_packer.lef
cwr_BLOCK_LIBS := $(abspath $(BUILD))/cwr_packer/abstract/cwr_packer_slow.lib
cwr_BLOCK_GDS  := $(BUILD)/cwr_packer/final/cwr_packer.gds

# Layout reads each corner's view of a block, and synthesis the slow one.
cwr_packer_LAYOUT_VIEWS :=
cwr_LAYOUT_VIEWS        := $(cwr_BLOCK_LEFS) $(cwr_BLOCK_LIBS) $(abspath $(BUILD))/cwr_packer/abstract/cwr_packer_fast.lib

COMMON_FLOW := $(wildcard flow/common/*.tcl) flow/rules/rules.tcl

# ------------------------------------------------------------------------------
# Rule-restricted platform
# ------------------------------------------------------------------------------
# The copy takes its track reserve from the rule script.
$(PLATFORM_DIR)/.built: flow/rules/platform.tcl flow/rules/rules.tcl
	tclsh flow/rules/platform.tcl $(STOCK_PLATFORM) $(PLATFORM_DIR)
	touch $@

.PHONY: platform
platform: $(PLATFORM_DIR)/.built

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(BUILD)/cwr_packer/synth/cwr_packer.v: $(call design_files,cwr_packer) $(cwr_packer_SDC) tools/synth.tcl $(PLATFORM_DIR)/.built
	$(call need_design,cwr_packer)
	$(call run_synthesis,cwr_packer,$(call design_files,cwr_packer),$(cwr_packer_SDC),$(@D),,)

$(BUILD)/cwr/synth/cwr.v: $(call design_files,cwr) $(cwr_SDC) tools/synth.tcl $(PLATFORM_DIR)/.built $(cwr_BLOCK_LIBS)
	$(call need_design,cwr)
	$(call run_synthesis,cwr,$(call design_files,cwr),$(cwr_SDC),$(@D),$(cwr_BLOCK_LIBS),$(cwr_BLACKBOXES))

.PHONY: synth-cwr_packer synth-cwr
synth-cwr_packer: $(BUILD)/cwr_packer/synth/cwr_packer.v
synth-cwr:        $(BUILD)/cwr/synth/cwr.v

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own, so make
# restarts from the first stage whose script or input changed.
layout_environment = \
	DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(TOOL_THREADS) \
	RESULTS_DIR=$(abspath $(BUILD))/$(1)/results REPORTS_DIR=$(abspath $(BUILD))/$(1)/reports \
	SYNTH_NETLIST=$(abspath $(BUILD))/$(1)/synth/$(1).v SDC_FILE=$($(1)_SDC) \
	ADDITIONAL_LEFS="$($(1)_BLOCK_LEFS)" ADDITIONAL_LIBS="$($(1)_BLOCK_LIBS)"

define layout_stages
$(BUILD)/$(1)/results/1_floorplan.odb: $(BUILD)/$(1)/synth/$(1).v flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(COMMON_FLOW) $($(1)_SDC) $($(1)_LAYOUT_VIEWS)
	mkdir -p $(BUILD)/$(1)/results $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	$(call layout_environment,$(1)) $(call run_layout,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/logs/1_floorplan.log)

$(BUILD)/$(1)/results/2_pdn.odb: $(BUILD)/$(1)/results/1_floorplan.odb flow/$(1)/pdn.tcl
	$(call layout_environment,$(1)) $(call run_layout,flow/$(1)/pdn.tcl,$(BUILD)/$(1)/logs/2_pdn.log)

$(BUILD)/$(1)/results/3_place.odb: $(BUILD)/$(1)/results/2_pdn.odb flow/$(1)/place.tcl
	$(call layout_environment,$(1)) $(call run_layout,flow/$(1)/place.tcl,$(BUILD)/$(1)/logs/3_place.log)

$(BUILD)/$(1)/results/4_clock.odb: $(BUILD)/$(1)/results/3_place.odb flow/$(1)/clock.tcl
	$(call layout_environment,$(1)) $(call run_layout,flow/$(1)/clock.tcl,$(BUILD)/$(1)/logs/4_clock.log)

$(BUILD)/$(1)/results/5_eco.odb: $(BUILD)/$(1)/results/4_clock.odb flow/$(1)/eco.tcl
	$(call layout_environment,$(1)) $(call run_layout,flow/$(1)/eco.tcl,$(BUILD)/$(1)/logs/5_eco.log)

$(BUILD)/$(1)/results/6_groute.odb: $(BUILD)/$(1)/results/5_eco.odb flow/$(1)/groute.tcl
	$(call layout_environment,$(1)) $(call run_layout,flow/$(1)/groute.tcl,$(BUILD)/$(1)/logs/6_groute.log)

$(BUILD)/$(1)/results/7_droute.odb: $(BUILD)/$(1)/results/6_groute.odb flow/$(1)/droute.tcl
	$(call layout_environment,$(1)) $(call run_layout,flow/$(1)/droute.tcl,$(BUILD)/$(1)/logs/7_droute.log)

$(BUILD)/$(1)/results/8_route_eco.odb: $(BUILD)/$(1)/results/7_droute.odb flow/$(1)/route_eco.tcl tools/route_repair.tcl
	$(call layout_environment,$(1)) $(call run_layout,flow/$(1)/route_eco.tcl,$(BUILD)/$(1)/logs/8_route_eco.log)

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) clock-$(1) eco-$(1) groute-$(1) route-$(1)
floorplan-$(1): $(BUILD)/$(1)/results/1_floorplan.odb
pdn-$(1):       $(BUILD)/$(1)/results/2_pdn.odb
place-$(1):     $(BUILD)/$(1)/results/3_place.odb
clock-$(1):     $(BUILD)/$(1)/results/4_clock.odb
eco-$(1):       $(BUILD)/$(1)/results/5_eco.odb
groute-$(1):    $(BUILD)/$(1)/results/6_groute.odb
route-$(1):     $(BUILD)/$(1)/results/8_route_eco.odb
endef

define final_stage
$(BUILD)/$(1)/results/9_final.odb: $(BUILD)/$(1)/results/8_route_eco.odb flow/$(1)/final.tcl
	mkdir -p $(BUILD)/$(1)/final
	$(call layout_environment,$(1)) FINAL_DIR=$(abspath $(BUILD))/$(1)/final \
	  $(call run_layout,flow/$(1)/final.tcl,$(BUILD)/$(1)/logs/9_final.log)
endef

$(eval $(call layout_stages,cwr_packer))
$(eval $(call layout_stages,cwr))
$(eval $(call final_stage,cwr_packer))

# ------------------------------------------------------------------------------
# Metal-only change of the top
# ------------------------------------------------------------------------------
# Kept for the metal-only change of release 1.6, outside the build and CI.
# With TOP_BASE_COMMIT set to a base's commit, the top's base layers are built
# again from it in a folder of their own, and the changed RTL reaches the top
# only as a patch on the base's spare cells, wired in by the router. Empty,
# the default, the top runs the whole flow.
TOP_BASE_COMMIT ?=
BASE_DIR        := $(BUILD)/base
BASE_BUILD      := $(abspath $(BASE_DIR))/build
BASE_STAMP      := $(BASE_DIR)/source/.from_$(TOP_BASE_COMMIT)
BASE_FINAL      := $(BASE_BUILD)/cwr/final/cwr
ECO_DIR         := $(BUILD)/cwr/eco

ifeq ($(TOP_BASE_COMMIT),)
$(eval $(call final_stage,cwr))
TOP_POWER_REPORTS := $(BUILD)/cwr/reports
TOP_POWER_STAGE   := $(BUILD)/cwr/results/2_pdn.odb
else
$(BASE_STAMP):
	rm -rf $(BASE_DIR)/source
	mkdir -p $(BASE_DIR)/source
	git archive $(TOP_BASE_COMMIT) | tar -x -C $(BASE_DIR)/source
	touch $@

$(BASE_FINAL).def $(BASE_FINAL).v $(BASE_BUILD)/cwr/results/9_final.odb &: $(BASE_STAMP)
	$(MAKE) -C $(BASE_DIR)/source BUILD=$(BASE_BUILD) TOOL_THREADS=$(TOOL_THREADS) final-cwr

$(ECO_DIR)/patch.json $(ECO_DIR)/cwr_patched.v &: $(BASE_FINAL).v $(BASE_FINAL).def $(BUILD)/cwr/synth/cwr.v scripts/eco_patch.py $(cwr_BLOCK_LIBS)
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_patch.py --base $(BASE_FINAL).v --def $(BASE_FINAL).def --new $(BUILD)/cwr/synth/cwr.v \
	  --liberty $(SLOW_LIBS) $(cwr_BLOCK_LIBS) --out $(ECO_DIR) > $(ECO_DIR)/patch.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	cat $(ECO_DIR)/eco_patch.rpt

# The own check of the patch must reject one with two reconnections swapped
# (exit 1, a mismatch), not stop on its input (exit 2).
.PHONY: eco-patch-case
eco-patch-case: $(ECO_DIR)/patch.json
	mkdir -p $(BUILD)/cases
	status=0; python3 scripts/eco_patch.py --base $(BASE_FINAL).v --new $(BUILD)/cwr/synth/cwr.v \
	  --liberty $(SLOW_LIBS) $(cwr_BLOCK_LIBS) --patch $(ECO_DIR)/patch.json \
	  --edit tests/cases/eco_patch_swapped.json --out $(BUILD)/cases/eco_patch \
	  > $(BUILD)/cases/eco_patch.log 2>&1 || status=$$?; \
	grep -E '^(edit|FAIL)' $(BUILD)/cases/eco_patch.log; \
	test $$status -eq 1 || { echo "the patch check exited $$status on tests/cases/eco_patch_swapped.json"; exit 1; }

$(BUILD)/cwr/results/9_final.odb: $(BASE_BUILD)/cwr/results/9_final.odb $(ECO_DIR)/patch.json flow/cwr/metal_eco.tcl $(COMMON_FLOW)
	mkdir -p $(BUILD)/cwr/results $(BUILD)/cwr/reports $(BUILD)/cwr/logs $(BUILD)/cwr/final
	$(call layout_environment,cwr) FINAL_DIR=$(abspath $(BUILD))/cwr/final \
	  BASE_ODB=$(BASE_BUILD)/cwr/results/9_final.odb ECO_PATCH=$(abspath $(ECO_DIR))/patch.json \
	  $(call run_layout,flow/cwr/metal_eco.tcl,$(BUILD)/cwr/logs/10_metal_eco.log)

TOP_POWER_REPORTS := $(BASE_BUILD)/cwr/reports
TOP_POWER_STAGE   := $(BASE_BUILD)/cwr/results/9_final.odb
endif

.PHONY: base-cwr eco-patch-cwr metal-eco-cwr
base-cwr:      $(BASE_FINAL).def
eco-patch-cwr: $(ECO_DIR)/patch.json
metal-eco-cwr: $(BUILD)/cwr/results/9_final.odb

# ------------------------------------------------------------------------------
# Final views, layer report and picture
# ------------------------------------------------------------------------------
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
# Pictures show the level's two top routing layers, at a width that keeps each
# file near 200 KB.
cwr_packer_IMAGE := 440 M5 M6
cwr_IMAGE        := 720 M6 M7

define final_views
$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v: $(BUILD)/$(1)/results/9_final.odb

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def $($(1)_BLOCK_GDS)
	$(call run_gds_merge,$(1),$(abspath $(BUILD))/$(1)/final,$(CELL_LEFS) $($(1)_BLOCK_LEFS),$(CELL_GDS) $($(1)_BLOCK_GDS),$(BUILD)/$(1)/logs/gds.log)

$(BUILD)/$(1)/reports/layer_report.rpt: $(BUILD)/$(1)/results/9_final.odb scripts/layer_report.tcl flow/rules/rules.tcl $($(1)_SDC) $($(1)_BLOCK_LIBS)
	$(call layout_environment,$(1)) REPORT_INPUT=$(abspath $(BUILD))/$(1)/results/9_final.odb REPORT_FILE=$(abspath $$@).new \
	  $(call run_layout,scripts/layer_report.tcl,$(BUILD)/$(1)/logs/layer_report.log)
	mv $$@.new $$@
	cat $$@

doc/images/$(1).png doc/images/$(1)_spares.png &: $(BUILD)/$(1)/final/$(1).def scripts/layout_image.tcl
	mkdir -p $$(@D)
	IMAGE_SPARES_PNG=$(abspath doc/images/$(1)_spares.png) \
	  $(call run_layout_image,$(1),$(abspath $(BUILD))/$(1)/final/$(1).def,$(abspath doc/images/$(1).png),$(BUILD)/$(1)/logs/image.log)
	test -s doc/images/$(1)_spares.png

.PHONY: final-$(1) layer-report-$(1) image-$(1)
final-$(1):        $(BUILD)/$(1)/final/$(1).gds
layer-report-$(1): $(BUILD)/$(1)/reports/layer_report.rpt
image-$(1):        doc/images/$(1).png
endef

$(eval $(call final_views,cwr_packer))
$(eval $(call final_views,cwr))

# The report must reject a layout that breaks the layer rules, each count on
# an input of its own: padding and reserved tracks on the first, clock layers
# on the second.
LAYER_CASE_SDC := $(abspath tests/cases/layer_report_case.sdc)

# $(call layer_report_case,NAME)
layer_report_case = \
	if ( $(call layout_environment,cwr_packer) SDC_FILE=$(LAYER_CASE_SDC) REPORT_INPUT=$(abspath tests/cases/layer_report_$(1).def) \
	     REPORT_FILE=$(abspath $(BUILD))/cases/layer_report_$(1).rpt \
	     $(call run_layout,scripts/layer_report.tcl,$(BUILD)/cases/layer_report_$(1).log) ) > /dev/null; \
	  then echo "the layer report passed tests/cases/layer_report_$(1).def"; exit 1; fi; \
	grep -E '^(PASS|FAIL)' $(BUILD)/cases/layer_report_$(1).rpt

.PHONY: layer-report-case
layer-report-case: $(PLATFORM_DIR)/.built
	mkdir -p $(BUILD)/cases
	$(call layer_report_case,bad)
	grep -q '^FAIL padding: 2 ' $(BUILD)/cases/layer_report_bad.rpt
	grep -q '^FAIL reserved_tracks: 2 ' $(BUILD)/cases/layer_report_bad.rpt
	grep -q '^PASS clock_layers: ' $(BUILD)/cases/layer_report_bad.rpt
	$(call layer_report_case,clock_layer)
	grep -q '^FAIL clock_layers: 1 ' $(BUILD)/cases/layer_report_clock_layer.rpt
	grep -q '^PASS padding: ' $(BUILD)/cases/layer_report_clock_layer.rpt
	grep -q '^PASS reserved_tracks: ' $(BUILD)/cases/layer_report_clock_layer.rpt

# ------------------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------------------
# CI builds the top's trial on views of the placed partition, slow corner only.
# The top's layout and sign-off need views of the routed partition, each corner
# written in a session of its own.
TOP_LAYOUT_GOALS := floorplan-cwr pdn-cwr place-cwr clock-cwr eco-cwr groute-cwr route-cwr final-cwr \
                    layer-report-cwr image-cwr signoff-cwr check-floorplan-cwr views-cwr_packer signoff-cwr_packer signoff \
                    scan-shift-cwr handoff handoff-cwr handoff-cwr_packer handoff-sdc handoff-sdc-check handoff-sdc-case \
                    flat-timing hierarchy-clocks vt-share utilization hierarchy-cases \
                    latency-netlist latency-netlist-case
PARTITION_VIEW_STAGE ?= $(if $(filter $(TOP_LAYOUT_GOALS),$(MAKECMDGOALS)),9_final,3_place)
ABSTRACT_DIR := $(abspath $(BUILD))/cwr_packer/abstract
VIEW_STAMP   := $(BUILD)/cwr_packer/abstract/.from_$(PARTITION_VIEW_STAGE)
VIEW_INPUTS  := $(BUILD)/cwr_packer/results/$(PARTITION_VIEW_STAGE).odb flow/cwr_packer/views.tcl $(cwr_packer_SDC) $(VIEW_STAMP)

$(VIEW_STAMP):
	mkdir -p $(@D)
	rm -f $(@D)/.from_*
	touch $@

# $(call write_views,CORNER)
write_views = $(call layout_environment,cwr_packer) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	VIEW_STAGE=$(PARTITION_VIEW_STAGE) VIEW_CORNER=$(1) \
	$(call run_abstract,flow/cwr_packer/views.tcl,$(BUILD)/cwr_packer/logs/views_$(1).log)

$(cwr_BLOCK_LIBS) $(cwr_BLOCK_LEFS) &: $(VIEW_INPUTS)
	$(call write_views,slow)

$(ABSTRACT_DIR)/cwr_packer_typical.lib: $(VIEW_INPUTS)
	$(call write_views,typical)

$(ABSTRACT_DIR)/cwr_packer_fast.lib: $(VIEW_INPUTS)
	$(call write_views,fast)

.PHONY: abstract-cwr_packer views-cwr_packer
abstract-cwr_packer: $(cwr_BLOCK_LIBS)
views-cwr_packer: $(cwr_BLOCK_LIBS) $(ABSTRACT_DIR)/cwr_packer_typical.lib $(ABSTRACT_DIR)/cwr_packer_fast.lib

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each level is handed over as GDS, LEF, Liberty of each corner, netlist, SPEF
# and the SDC of each mode. The top's views are written like the partition's,
# one corner a session, from its routed database.
TOP_ABSTRACT_DIR := $(abspath $(BUILD))/cwr/abstract

# $(call write_top_views,CORNER)
write_top_views = $(call layout_environment,cwr) ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) VIEW_CORNER=$(1) \
	$(call run_abstract,flow/cwr/views.tcl,$(BUILD)/cwr/logs/views_$(1).log)

# Each corner's session links the partition's view of the same corner.
$(TOP_ABSTRACT_DIR)/cwr_slow.lib $(TOP_ABSTRACT_DIR)/cwr.lef &: $(BUILD)/cwr/results/9_final.odb flow/cwr/views.tcl $(cwr_SDC) \
                                                               $(ABSTRACT_DIR)/cwr_packer_slow.lib
	mkdir -p $(TOP_ABSTRACT_DIR)
	$(call write_top_views,slow)

$(TOP_ABSTRACT_DIR)/cwr_%.lib: $(BUILD)/cwr/results/9_final.odb flow/cwr/views.tcl $(cwr_SDC) $(ABSTRACT_DIR)/cwr_packer_%.lib
	mkdir -p $(TOP_ABSTRACT_DIR)
	$(call write_top_views,$*)

# The SPEF is written from the final database in a session of its own, so that
# the final stage and its GDS stay as they are.
$(BUILD)/%/final/spef.done: $(BUILD)/%/results/9_final.odb flow/common/spef.tcl
	$(call layout_environment,$*) SPEF_FILE=$(abspath $(BUILD))/$*/final/$*.spef \
	  $(call run_layout,flow/common/spef.tcl,$(BUILD)/$*/logs/spef.log)
	touch $@

# The scan chain order of each level is traced through its final netlist, the
# one handed over.
define scan_chain_order
$(BUILD)/$(1)/final/$(1)_scan_chains.txt: $(BUILD)/$(1)/final/$(1).v scripts/scan_chain_order.tcl $($(1)_BLOCK_LEFS)
	$(call layout_environment,$(1)) NETLIST=$(abspath $(BUILD))/$(1)/final/$(1).v ORDER_FILE=$(abspath $$@).new \
	  $(call run_layout,scripts/scan_chain_order.tcl,$(BUILD)/$(1)/logs/scan_chain_order.log)
	mv $$@.new $$@
	grep '^scan chain order' $(BUILD)/$(1)/logs/scan_chain_order.log
endef
$(foreach level,cwr_packer cwr,$(eval $(call scan_chain_order,$(level))))

# The order must fail on a partition netlist with one scan input misrouted.
.PHONY: scan-chain-order-case
scan-chain-order-case: $(BUILD)/cwr_packer/final/cwr_packer.v $(PLATFORM_DIR)/.built
	mkdir -p $(BUILD)/cases
	sed -f tests/cases/scan_shift_wrong_si.sed $< > $(BUILD)/cases/scan_chain_order.v
	if cmp -s $< $(BUILD)/cases/scan_chain_order.v; then echo "the case changed nothing"; exit 1; fi
	if ( $(call layout_environment,cwr_packer) NETLIST=$(abspath $(BUILD))/cases/scan_chain_order.v \
	     ORDER_FILE=$(abspath $(BUILD))/cases/scan_chains.txt \
	     $(call run_layout,scripts/scan_chain_order.tcl,$(BUILD)/cases/scan_chain_order.log) ) > /dev/null; \
	  then echo "the scan chain order passed a misrouted scan input"; exit 1; fi
	grep -E '^FAIL' $(BUILD)/cases/scan_chain_order.log

# The SDC of each mode is written as plain SDC (next section). The top's
# functional case settings get a file of their own, read after the mode's.
cwr_func_CASE := constraints/cwr_func_case.sdc

# $(call handoff_sdc_names,LEVEL,MODE)
handoff_sdc_names = $(1)_$(2) $(if $($(1)_$(2)_CASE),$(1)_$(2)_case)
handoff_sdc_files = $(foreach mode,func shift,$(foreach name,$(call handoff_sdc_names,$(1),$(mode)),$(BUILD)/$(1)/sdc/$(name).sdc))

# $(call handoff_level,LEVEL,ABSTRACT_DIR)
define handoff_level
	rm -rf $(BUILD)/handoff/$(1)
	mkdir -p $(BUILD)/handoff/$(1)
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef $(BUILD)/handoff/$(1)/
	cp $(BUILD)/$(1)/final/$(1)_scan_chains.txt $(BUILD)/handoff/$(1)/
	cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typical.lib $(2)/$(1)_fast.lib $(BUILD)/handoff/$(1)/
	cp $(call handoff_sdc_files,$(1)) $(BUILD)/handoff/$(1)/
	cp flow/rules/rules.tcl $(BUILD)/handoff/$(1)/
endef

.PHONY: handoff handoff-cwr_packer handoff-cwr
handoff: handoff-cwr_packer handoff-cwr

handoff-cwr_packer: final-cwr_packer views-cwr_packer $(BUILD)/cwr_packer/final/spef.done \
                    $(BUILD)/cwr_packer/final/cwr_packer_scan_chains.txt $(call handoff_sdc_files,cwr_packer)
	$(call handoff_level,cwr_packer,$(ABSTRACT_DIR))

handoff-cwr: final-cwr $(BUILD)/cwr/final/spef.done $(TOP_ABSTRACT_DIR)/cwr_slow.lib $(TOP_ABSTRACT_DIR)/cwr_typical.lib \
             $(TOP_ABSTRACT_DIR)/cwr_fast.lib $(BUILD)/cwr/final/cwr_scan_chains.txt $(call handoff_sdc_files,cwr)
	$(call handoff_level,cwr,$(TOP_ABSTRACT_DIR))

# ------------------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------------------
# The constraints reference each port delay to a register that the sign-off
# command's SDC helper picks on the layout. The hand-off gets each mode as
# plain SDC instead, written from a final timing session with the references
# resolved.
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc.tcl scripts/handoff_common.tcl

define handoff_sdc
$(foreach name,$(call handoff_sdc_names,$(1),$(2)),$(BUILD)/$(1)/sdc/$(name).sdc) &: $(BUILD)/$(1)/results/9_final.odb \
    constraints/$(1)_$(2).sdc $($(1)_$(2)_CASE) $(HANDOFF_SDC_SCRIPTS) $($(1)_LAYOUT_VIEWS)
	mkdir -p $(BUILD)/$(1)/sdc
	$(call layout_environment,$(1)) SDC_FILE=constraints/$(1)_$(2).sdc CASE_SDC=$($(1)_$(2)_CASE) \
	  HANDOFF_MODE=$(2) HANDOFF_DIR=$(abspath $(BUILD))/$(1)/sdc \
	  $(call run_layout,scripts/handoff_sdc.tcl,$(BUILD)/$(1)/logs/handoff_sdc_$(2).log)
	grep '^figures ' $(BUILD)/$(1)/logs/handoff_sdc_$(2).log
endef
$(foreach level,cwr_packer cwr,$(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-case
handoff-sdc: $(call handoff_sdc_files,cwr_packer) $(call handoff_sdc_files,cwr)

# Each mode is read back into a fresh session on the handed-over netlist and
# SPEF, the top's with the partition's views as its flow reads them. Worst
# setup and hold at both corners must match the session that wrote the file,
# and the final report's figures in func, within 0.1 ps.
# $(call handoff_sdc_check,LEVEL,MODE,SDC_FILES,REPORT)
handoff_sdc_check = $(call layout_environment,$(1)) \
	CHECK_NETLIST=$(abspath $(BUILD))/handoff/$(1)/$(1).v CHECK_SPEF=$(abspath $(BUILD))/handoff/$(1)/$(1).spef \
	CHECK_SDC="$(3)" CHECK_FIGURES="$(foreach name,$(call handoff_sdc_names,$(1),$(2)),$(abspath $(BUILD))/$(1)/sdc/$(name).figures)" \
	FLOW_LOG=$(if $(filter func,$(2)),$(abspath $(BUILD))/$(1)/logs/9_final.log) REPORT_FILE=$(abspath $(4)) \
	$(call run_layout,scripts/handoff_sdc_check.tcl,$(basename $(4)).log)

handoff_sdc_report = $(BUILD)/$(1)/sdc/$(1)_$(2)_check.rpt
handoff_sdc_read   = $(foreach name,$(call handoff_sdc_names,$(1),$(2)),$(abspath $(BUILD))/handoff/$(1)/$(name).sdc)

# $(call handoff_sdc_step,LEVEL,MODE), one shell statement that counts a failure
handoff_sdc_step = \
	( $(call handoff_sdc_check,$(1),$(2),$(call handoff_sdc_read,$(1),$(2)),$(call handoff_sdc_report,$(1),$(2))) ) \
	  || failed=$$((failed + 1)); grep -E '^(PASS|FAIL)' $(call handoff_sdc_report,$(1),$(2));

# Every mode is read back even after a failure, and the target fails if one
# did.
handoff-sdc-check: handoff
	failed=0; \
	$(call handoff_sdc_step,cwr_packer,func) \
	$(call handoff_sdc_step,cwr_packer,shift) \
	$(call handoff_sdc_step,cwr,func) \
	$(call handoff_sdc_step,cwr,shift) \
	test $$failed -eq 0

# The check must fail on the partition's functional SDC with one input delay
# dropped, which leaves the slack as it was, and with the port delays'
# reference registers stripped, which moves it.
# $(call handoff_sdc_case,NAME,FAILURE)
define handoff_sdc_case
	sed -f tests/cases/$(1).sed $(BUILD)/handoff/cwr_packer/cwr_packer_func.sdc > $(BUILD)/cases/$(1).sdc
	if cmp -s $(BUILD)/handoff/cwr_packer/cwr_packer_func.sdc $(BUILD)/cases/$(1).sdc; then echo "tests/cases/$(1).sed changed nothing"; exit 1; fi
	if ( $(call handoff_sdc_check,cwr_packer,func,$(abspath $(BUILD))/cases/$(1).sdc,$(BUILD)/cases/$(1).rpt) ) > /dev/null; \
	  then echo "the SDC check passed $(BUILD)/cases/$(1).sdc"; exit 1; fi
	grep -E '^FAIL' $(BUILD)/cases/$(1).rpt
	grep -qE '^FAIL $(2)' $(BUILD)/cases/$(1).rpt
endef

handoff-sdc-case: handoff-cwr_packer
	mkdir -p $(BUILD)/cases
	$(call handoff_sdc_case,handoff_sdc_dropped_delay,inputs without delay after .*xb_valid)
	$(call handoff_sdc_case,handoff_sdc_no_reference,(setup|hold) (SS|FF) after )

# ------------------------------------------------------------------------------
# Equivalence of the placed partition
# ------------------------------------------------------------------------------
# The check refuses linked paths, so it runs in the build folder's real path.
EQ_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/cwr_packer/equivalence

$(BUILD)/cwr_packer/equivalence/netlist/cwr_packer.v: $(BUILD)/cwr_packer/results/3_place.odb flow/cwr_packer/netlist.tcl
	mkdir -p $(@D)
	$(call layout_environment,cwr_packer) NETLIST_OUT=$(abspath $@) \
	  $(call run_layout,flow/cwr_packer/netlist.tcl,$(BUILD)/cwr_packer/logs/netlist.log)

.PHONY: equivalence-cwr_packer
equivalence-cwr_packer: $(BUILD)/cwr_packer/equivalence/netlist/cwr_packer.v
	rm -rf $(EQ_DIR)/reference $(EQ_DIR)/stages
	mkdir -p $(EQ_DIR)/reference
	cp -r $(BUILD)/cwr_packer/synth/stages $(EQ_DIR)/stages
	$(call run_reference,cwr_packer,$(abspath $(call design_files,cwr_packer)),$(EQ_DIR)/reference,)
	$(call run_equivalence,cwr_packer,rst_n,$(EQ_DIR))

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------
.PHONY: early-cwr_packer early-cwr
early-cwr_packer: $(BUILD)/cwr_packer/results/3_place.odb
	signoff run signoff/cwr_packer.toml --early $(BUILD)/cwr_packer/results/3_place.def

# The early run times every corner, so it needs each corner's partition view.
early-cwr: $(BUILD)/cwr/synth/cwr.v views-cwr_packer
	signoff run signoff/cwr.toml --early $(BUILD)/cwr/synth/cwr.v

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------
# $(call CHECK_FLOORPLAN,LEVEL,DEF,LOG)
CHECK_FLOORPLAN = $(call layout_environment,$(1)) CHECK_DEF=$(2) \
	$(call run_layout,scripts/check_floorplan.tcl,$(3))

.PHONY: check-floorplan check-floorplan-cwr_packer check-floorplan-cwr check-floorplan-case
check-floorplan: check-floorplan-cwr_packer

# The floorplan with its grid, cells still unplaced, is held to the starting
# utilization, and the placed design to the rest.
check-floorplan-cwr_packer: $(BUILD)/cwr_packer/results/3_place.odb
	$(call CHECK_FLOORPLAN,cwr_packer,$(abspath $(BUILD))/cwr_packer/results/2_pdn.def,$(BUILD)/cwr_packer/logs/check_floorplan_start.log)
	grep -E '^(PASS|FAIL)' $(BUILD)/cwr_packer/logs/check_floorplan_start.log
	$(call CHECK_FLOORPLAN,cwr_packer,$(abspath $(BUILD))/cwr_packer/results/3_place.def,$(BUILD)/cwr_packer/logs/check_floorplan.log)
	grep -E '^(PASS|FAIL)' $(BUILD)/cwr_packer/logs/check_floorplan.log

# The check must reject a floorplan that breaks its targets.
check-floorplan-case: $(PLATFORM_DIR)/.built
	mkdir -p $(BUILD)/cases
	if ( $(call CHECK_FLOORPLAN,cwr_packer,$(abspath tests/cases/cwr_packer_bad_floorplan.def),$(BUILD)/cases/check_floorplan.log) ) > /dev/null; \
	  then echo "the floorplan check passed a bad floorplan"; exit 1; fi
	grep -E '^(PASS|FAIL)' $(BUILD)/cases/check_floorplan.log

check-floorplan-cwr: $(BUILD)/cwr/results/3_place.odb
	$(call CHECK_FLOORPLAN,cwr,$(abspath $(BUILD))/cwr/results/3_place.def,$(BUILD)/cwr/logs/check_floorplan.log)
	grep -E '^(PASS|FAIL)' $(BUILD)/cwr/logs/check_floorplan.log

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
.PHONY: scan-shift-cwr_packer scan-shift-cwr scan-shift-case
scan-shift-cwr_packer: $(BUILD)/cwr_packer/final/cwr_packer.v
	scripts/scan_shift.sh --out $(abspath $(BUILD))/scan/cwr_packer cwr_packer $<

scan-shift-cwr: $(BUILD)/cwr/final/cwr.v $(BUILD)/cwr_packer/final/cwr_packer.v
	scripts/scan_shift.sh --out $(abspath $(BUILD))/scan/cwr cwr $^

# The check must reject a partition netlist with one scan input misrouted.
scan-shift-case: $(BUILD)/cwr_packer/final/cwr_packer.v
	scripts/scan_shift.sh --out $(abspath $(BUILD))/scan/case \
	  --case tests/cases/scan_shift_wrong_si.sed cwr_packer $<

# ------------------------------------------------------------------------------
# Hierarchy reports
# ------------------------------------------------------------------------------
# Flat timing links the top with its six partition copies from the final
# netlists, and reads each level's parasitics as written for the hand-off.
HIERARCHY       := $(BUILD)/hierarchy
TOP_FINAL       := $(BUILD)/cwr/final/cwr
PARTITION_FINAL := $(BUILD)/cwr_packer/final/cwr_packer
FLAT_INPUTS     := $(TOP_FINAL).v $(PARTITION_FINAL).v $(BUILD)/cwr/final/spef.done $(BUILD)/cwr_packer/final/spef.done \
                   scripts/flat_design.tcl

# $(call flat_environment,MODE,CORNER)
flat_environment = $(call layout_environment,cwr) TIMING_MODE=$(1) TIMING_CORNER=$(2) \
	TOP_NETLIST=$(abspath $(TOP_FINAL).v) PARTITION_NETLIST=$(abspath $(PARTITION_FINAL).v) \
	TOP_SPEF=$(abspath $(TOP_FINAL).spef) PARTITION_SPEF=$(abspath $(PARTITION_FINAL).spef)

# One session for each mode and corner: setup at the slow one, hold at the fast.
# Port delays are referenced as in the top's sign-off run of the same mode and
# corner, whose resolved constraints the report reads.
port_delay_sdc = $(BUILD)/signoff/cwr/timing/$(1)/$(if $(filter slow,$(2)),SS,FF)/effective.sdc

define flat_timing_report
$(HIERARCHY)/timing_$(1)_$(2).rpt: $(FLAT_INPUTS) constraints/cwr_$(1).sdc scripts/flat_timing.tcl $(call port_delay_sdc,$(1),$(2))
	mkdir -p $(HIERARCHY)/logs
	$(call flat_environment,$(1),$(2)) REPORT_FILE=$(abspath $(HIERARCHY))/timing_$(1)_$(2).rpt.new \
	  PORT_DELAY_SDC=$(abspath $(call port_delay_sdc,$(1),$(2))) \
	  $(call run_layout,scripts/flat_timing.tcl,$(HIERARCHY)/logs/timing_$(1)_$(2).log)
	mv $$@.new $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_timing_report,$(mode),$(corner)))))

define hierarchy_clocks_report
$(HIERARCHY)/clocks_$(1).rpt: $(FLAT_INPUTS) constraints/cwr_func.sdc scripts/hierarchy_clocks.tcl
	mkdir -p $(HIERARCHY)/logs
	$(call flat_environment,func,$(1)) REPORT_FILE=$(abspath $(HIERARCHY))/clocks_$(1).rpt.new \
	  ARRIVALS_FILE=$(abspath $(HIERARCHY))/clocks_$(1).arrivals \
	  $(call run_layout,scripts/hierarchy_clocks.tcl,$(HIERARCHY)/logs/clocks_$(1).log)
	mv $$@.new $$@
endef
$(foreach corner,slow fast,$(eval $(call hierarchy_clocks_report,$(corner))))

$(HIERARCHY)/vt_share.rpt: $(TOP_FINAL).v $(PARTITION_FINAL).v scripts/vt_share.tcl
	mkdir -p $(HIERARCHY)/logs
	$(call layout_environment,cwr) TOP_NETLIST=$(abspath $(TOP_FINAL).v) PARTITION_NETLIST=$(abspath $(PARTITION_FINAL).v) \
	  REPORT_FILE=$(abspath $@).new $(call run_layout,scripts/vt_share.tcl,$(HIERARCHY)/logs/vt_share.log)
	mv $@.new $@

define utilization_report
$(BUILD)/$(1)/reports/utilization.rpt: $(BUILD)/$(1)/results/9_final.odb scripts/utilization.tcl
	$(call layout_environment,$(1)) UTILIZATION_INPUT=$(abspath $(BUILD))/$(1)/results/9_final.odb \
	  REPORT_FILE=$(abspath $(BUILD))/$(1)/reports/utilization.rpt.new \
	  $(call run_layout,scripts/utilization.tcl,$(BUILD)/$(1)/logs/utilization.log)
	mv $$@.new $$@
endef
$(foreach level,cwr_packer cwr,$(eval $(call utilization_report,$(level))))

.PHONY: flat-timing hierarchy-clocks vt-share utilization hierarchy-cases
flat-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(HIERARCHY)/timing_$(mode)_$(corner).rpt))
	cat $^

hierarchy-clocks: $(HIERARCHY)/clocks_slow.rpt $(HIERARCHY)/clocks_fast.rpt
	cat $^

vt-share: $(HIERARCHY)/vt_share.rpt
	cat $<

utilization: $(BUILD)/cwr_packer/reports/utilization.rpt $(BUILD)/cwr/reports/utilization.rpt
	cat $^

# Each report must fail on its own bad input, and on the figure that the input
# spoils.
hierarchy-cases: $(FLAT_INPUTS) $(PLATFORM_DIR)/.built
	mkdir -p $(HIERARCHY)/cases
	if ( $(call flat_environment,func,slow) EXTRA_SDC=$(abspath tests/cases/flat_timing_slow_copy.sdc) \
	     PORT_DELAY_SDC=$(abspath $(call port_delay_sdc,func,slow)) \
	     REPORT_FILE=$(abspath $(HIERARCHY))/cases/timing.rpt \
	     $(call run_layout,scripts/flat_timing.tcl,$(HIERARCHY)/cases/timing.log) ) > /dev/null; \
	  then echo "flat timing passed a slow partition copy"; exit 1; fi
	grep -E '^FAIL setup WNS .*u_packer2/' $(HIERARCHY)/cases/timing.rpt
	if ( $(call flat_environment,func,slow) EXTRA_SDC=$(abspath tests/cases/hierarchy_clocks_slow_tree.sdc) \
	     REPORT_FILE=$(abspath $(HIERARCHY))/cases/clocks.rpt \
	     $(call run_layout,scripts/hierarchy_clocks.tcl,$(HIERARCHY)/cases/clocks.log) ) > /dev/null; \
	  then echo "the clock report passed a slow partition tree"; exit 1; fi
	grep -E '^FAIL skew' $(HIERARCHY)/cases/clocks.rpt
	sed -f tests/cases/vt_share_slvt_swap.sed $(PARTITION_FINAL).v > $(HIERARCHY)/cases/cwr_packer.v
	if ( $(call layout_environment,cwr) TOP_NETLIST=$(abspath $(TOP_FINAL).v) \
	     PARTITION_NETLIST=$(abspath $(HIERARCHY))/cases/cwr_packer.v REPORT_FILE=$(abspath $(HIERARCHY))/cases/vt_share.rpt \
	     $(call run_layout,scripts/vt_share.tcl,$(HIERARCHY)/cases/vt_share.log) ) > /dev/null; \
	  then echo "the flavour report passed an SLVT partition"; exit 1; fi
	grep -E '^FAIL SLVT share, partition' $(HIERARCHY)/cases/vt_share.rpt
	if ( $(call layout_environment,cwr_packer) UTILIZATION_INPUT=$(abspath tests/cases/utilization_missing_sram.def) \
	     REPORT_FILE=$(abspath $(HIERARCHY))/cases/utilization.rpt \
	     $(call run_layout,scripts/utilization.tcl,$(HIERARCHY)/cases/utilization.log) ) > /dev/null; \
	  then echo "the utilization report passed a partition without an SRAM"; exit 1; fi
	grep -E '^FAIL macros' $(HIERARCHY)/cases/utilization.rpt

# ------------------------------------------------------------------------------
# Latency on the final netlists
# ------------------------------------------------------------------------------
.PHONY: latency-netlist latency-netlist-case
latency-netlist: $(BUILD)/cwr/final/cwr.v $(BUILD)/cwr_packer/final/cwr_packer.v
	scripts/latency.sh --netlist $^ --out $(abspath $(BUILD))/latency_netlist/final

# The check must reject a partition netlist with two late input stages.
latency-netlist-case: $(BUILD)/cwr/final/cwr.v $(BUILD)/cwr_packer/final/cwr_packer.v
	scripts/latency.sh --netlist $^ --out $(abspath $(BUILD))/latency_netlist/case \
	  --case tests/cases/latency_netlist_extra_stage.sed

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------
# The top's run reads the partition's verdict, on the same GDS, so it starts
# only once the partition's run has ended.
SIGNOFF_CORES ?= 8

.PHONY: signoff-cwr_packer signoff-cwr signoff
# SIGNOFF_ARGS passes --record or --release to both levels' runs.
SIGNOFF_ARGS ?=

signoff-cwr_packer: final-cwr_packer views-cwr_packer
	signoff run signoff/cwr_packer.toml --out $(BUILD)/signoff/cwr_packer -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The top's power sources are the bumps of its current outline, written by the
# grid stage and copied into its configuration, which is then committed.
.PHONY: power-sources
power-sources: $(TOP_POWER_STAGE) scripts/power_sources.py
	python3 scripts/power_sources.py $(TOP_POWER_REPORTS)/power_sources.toml signoff/cwr.toml

signoff-cwr: final-cwr power-sources
	signoff run signoff/cwr.toml --out $(BUILD)/signoff/cwr -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The partition is built first. Its sign-off run then goes beside the top's
# build and sign-off, which need only its layout and views. Every step goes on
# after a failure so that all are judged, and the summary counts them.
SIGNOFF_FIRST_STEPS     := final-cwr_packer views-cwr_packer
SIGNOFF_PARTITION_STEPS := signoff-cwr_packer layer-report-cwr_packer image-cwr_packer \
                           scan-shift-cwr_packer scan-shift-case scan-chain-order-case
SIGNOFF_TOP_STEPS       := final-cwr layer-report-cwr image-cwr partition-signoff-ended signoff-cwr ir-flat ir-flat-case \
                           cell-count-cwr scan-shift-cwr handoff handoff-sdc-check handoff-sdc-case \
                           flat-timing hierarchy-clocks vt-share utilization hierarchy-cases \
                           latency-netlist latency-netlist-case
PARTITION_SIGNOFF_CORES ?= 6

.PHONY: partition-signoff-ended
partition-signoff-ended:
	@for second in $$(seq 0 10 7200); do test -f $(BUILD)/signoff/steps/partition.ended && exit 0; sleep 10; done; \
	echo "the partition's sign-off run had not ended after two hours"; exit 1

signoff:
	@mkdir -p $(BUILD)/signoff/steps
	@start=$$(date +%s); \
	MAKE="$(MAKE)" scripts/run_steps.sh $(BUILD)/signoff/steps $(SIGNOFF_FIRST_STEPS) > $(BUILD)/signoff/steps/first.out; first_failed=$$?; \
	cat $(BUILD)/signoff/steps/first.out; \
	rm -f $(BUILD)/signoff/steps/partition.ended; \
	( MAKE="$(MAKE) SIGNOFF_CORES=$(PARTITION_SIGNOFF_CORES)" scripts/run_steps.sh $(BUILD)/signoff/steps \
	  $(SIGNOFF_PARTITION_STEPS) > $(BUILD)/signoff/steps/partition.out; status=$$?; \
	  touch $(BUILD)/signoff/steps/partition.ended; exit $$status ) & partition=$$!; \
	MAKE="$(MAKE)" scripts/run_steps.sh $(BUILD)/signoff/steps $(SIGNOFF_TOP_STEPS) > $(BUILD)/signoff/steps/top.out; top_failed=$$?; \
	wait $$partition; partition_failed=$$?; \
	cat $(BUILD)/signoff/steps/partition.out $(BUILD)/signoff/steps/top.out; \
	failed=$$((first_failed + partition_failed + top_failed)); \
	total=$(words $(SIGNOFF_FIRST_STEPS) $(SIGNOFF_PARTITION_STEPS) $(SIGNOFF_TOP_STEPS)); \
	echo "$$((total - failed)) passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Sign-off inputs
# ------------------------------------------------------------------------------
.PHONY: signoff-inputs-cwr_packer signoff-inputs-cwr
signoff-inputs-cwr_packer:
	signoff run signoff/cwr_packer.toml --only lock,design,bench --out $(BUILD)/signoff-ci/cwr_packer

# Coverage of each level runs beside the other lists, in folders of its own.
.PHONY: coverage-cwr_packer coverage-cwr
coverage-cwr_packer:
	signoff run signoff/cwr_packer.toml --only coverage --out $(BUILD)/signoff-ci/cwr_packer-coverage

coverage-cwr:
	signoff run signoff/cwr.toml --only coverage --out $(BUILD)/signoff-ci/cwr-coverage

# Mutants run at the top alone: its RTL holds the partition's, and its draw
# covers every module of both levels.
signoff-inputs-cwr:
	signoff run signoff/cwr.toml --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff-ci/cwr

# ------------------------------------------------------------------------------
# Own simulation checks
# ------------------------------------------------------------------------------
.PHONY: latency-check reset-x-check reset-split-check check-cases
latency-check:
	scripts/latency.sh --out $(abspath $(BUILD))/checks/latency

reset-x-check:
	scripts/reset_x.sh

# A core reset at an acknowledge edge, with the register port's flip-flops
# taking the edge apart in every combination, must still end the access.
reset-split-check:
	scripts/reset_split.sh

check-cases:
	scripts/cases.sh

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# Three lists run side by side: the top's bench and mutants (8 threads), the
# partition's flow and the own checks (4 threads), and the coverage runs of
# both levels. Every step runs even after a failure, each with its own log,
# and the summary counts them.
CI_SLOW_STEPS     := signoff-inputs-cwr
CI_COVERAGE_STEPS := coverage-cwr_packer coverage-cwr
CI_FAST_STEPS     := signoff-inputs-cwr_packer place-cwr_packer equivalence-cwr_packer \
                     early-cwr_packer early-cwr check-floorplan check-floorplan-case layer-report-case \
                     latency-check reset-x-check reset-split-check check-cases

.PHONY: ci
ci:
	@mkdir -p $(BUILD)/ci
	@start=$$(date +%s); \
	MAKE="$(MAKE)" scripts/run_steps.sh $(BUILD)/ci $(CI_SLOW_STEPS) > $(BUILD)/ci/slow.out & slow=$$!; \
	MAKE="$(MAKE)" scripts/run_steps.sh $(BUILD)/ci $(CI_COVERAGE_STEPS) > $(BUILD)/ci/coverage.out & coverage=$$!; \
	MAKE="$(MAKE)" scripts/run_steps.sh $(BUILD)/ci $(CI_FAST_STEPS) > $(BUILD)/ci/fast.out; fast_failed=$$?; \
	wait $$slow; slow_failed=$$?; \
	wait $$coverage; coverage_failed=$$?; \
	cat $(BUILD)/ci/fast.out $(BUILD)/ci/coverage.out $(BUILD)/ci/slow.out; \
	failed=$$((fast_failed + slow_failed + coverage_failed)); \
	total=$$(( $(words $(CI_SLOW_STEPS) $(CI_COVERAGE_STEPS) $(CI_FAST_STEPS)) )); \
	echo "$$((total - failed)) passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------
define cell_count_report
$(BUILD)/$(1)/reports/cell_count.rpt: $(BUILD)/$(1)/results/9_final.odb scripts/cell_count.tcl
	mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	$(call layout_environment,$(1)) REPORT_INPUT=$(abspath $(BUILD))/$(1)/results/9_final.odb \
	  REPORT_FILE=$(abspath $(BUILD))/$(1)/reports/cell_count.rpt.new \
	  $(call run_layout,scripts/cell_count.tcl,$(BUILD)/$(1)/logs/cell_count.log)
	mv $$@.new $$@
	cat $$@

.PHONY: cell-count-$(1)
cell-count-$(1): $(BUILD)/$(1)/reports/cell_count.rpt
endef
$(foreach level,cwr_packer cwr,$(eval $(call cell_count_report,$(level))))

# ------------------------------------------------------------------------------
# Flat static drop
# ------------------------------------------------------------------------------
# The top's grid with each partition's current spread along its M6 pins, plus
# the partition's own drop, held to the block's 2% on each rail. It reads the
# power of both sign-off runs.
IR_FLAT_POWER     ?= $(BUILD)/signoff/cwr/power/instances.tsv
IR_FLAT_PARTITION ?= $(BUILD)/signoff/cwr_packer/report.json
IR_FLAT_CASE      := tests/cases/ir_flat_weak_grid

.PHONY: ir-flat ir-flat-case
ir-flat: $(BUILD)/cwr/results/9_final.odb
	mkdir -p $(BUILD)/ir-flat
	python3 scripts/ir_flat.py --def $(BUILD)/cwr/results/9_final.def --lef $(cwr_BLOCK_LEFS) \
	  --instances $(IR_FLAT_POWER) --partition-report $(IR_FLAT_PARTITION) --sources signoff/cwr.toml \
	  --report $(BUILD)/ir-flat/cwr.rpt

# The check must reject a grid whose M7 runs reach 20 um to one M8 strap.
ir-flat-case:
	mkdir -p $(BUILD)/cases
	if python3 scripts/ir_flat.py --def $(IR_FLAT_CASE)/top.def --lef $(IR_FLAT_CASE)/partition.lef \
	     --instances $(IR_FLAT_CASE)/instances.tsv --partition-report $(IR_FLAT_CASE)/partition_report.json \
	     --sources $(IR_FLAT_CASE)/sources.toml --report $(BUILD)/cases/ir_flat.rpt > /dev/null; \
	  then echo "the flat drop check passed a weak grid"; exit 1; fi
	grep -q '^FAIL drop/' $(BUILD)/cases/ir_flat.rpt
	grep -E '^(PASS|FAIL)' $(BUILD)/cases/ir_flat.rpt
