# Flensburg-VDEC implementation

include tools/tools.mk
include tools/pnr.mk

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

PNR_BUILD := build/pnr
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

NETLIST_vdec_channel ?= build/vdec_channel/synth.v
NETLIST_vdec ?= build/vdec/synth.v
SDC_vdec_channel ?= constraints/vdec_channel.func.sdc
SDC_vdec ?= constraints/vdec.func.sdc
IMAGE_WIDTH_vdec_channel := 320
IMAGE_WIDTH_vdec := 800

FLOW_COMMON := flow/common/load.tcl flow/common/save.tcl
PARTITION_VIEWS := $(PNR_BUILD)/vdec_channel/vdec_channel.lef $(PNR_BUILD)/vdec_channel/vdec_channel_slow.lib
CORNER_VIEWS := $(PNR_BUILD)/vdec_channel/vdec_channel_typ.lib $(PNR_BUILD)/vdec_channel/vdec_channel_fast.lib

.PHONY: place floorplan partition-views images check-floorplan early ci-pnr clean-pnr
place: $(PNR_BUILD)/vdec_channel/4_place.def $(PNR_BUILD)/vdec/4_place.def partition-views
floorplan: $(PNR_BUILD)/vdec_channel/1_floorplan.odb $(PNR_BUILD)/vdec/1_floorplan.odb
partition-views: $(PARTITION_VIEWS) $(CORNER_VIEWS)
images: doc/images/vdec_channel_placed.png doc/images/vdec_placed.png
check-floorplan: check-floorplan-vdec_channel check-floorplan-vdec
early: early-vdec_channel early-vdec

# layout part of continuous integration: both levels placed, held to the floorplan and scan
# targets, and their constraints judged on the placed design
ci-pnr: place
	$(MAKE) -k check-floorplan early

# stage runs, one session and one checkpoint each
run_stage = mkdir -p $(PNR_BUILD)/$(1) && start=$$(date +%s) && \
	$(4) SDC_SCAN_FREE=1 LEVEL=$(1) RESULTS=$(PNR_BUILD)/$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
	PARTITION_LEF=$(word 1,$(PARTITION_VIEWS)) PARTITION_LIB=$(word 2,$(PARTITION_VIEWS)) \
	$(PNR) flow/$(2).tcl 2>&1 | tee $(PNR_BUILD)/$(1)/$(3).log; status=$${PIPESTATUS[0]}; \
	echo "$(1) $(3): $$(( $$(date +%s) - start )) s" | tee -a $(PNR_BUILD)/$(1)/$(3).log; test $$status -eq 0

define level_rules
$(1)_SETTINGS := flow/settings/$(1).tcl $(FLOW_COMMON)

$(PNR_BUILD)/$(1)/1_floorplan.odb: $(NETLIST_$(1)) $(SDC_$(1)) flow/floorplan/floorplan.tcl flow/floorplan/$(1).tcl \
  flow/scan/cells.tcl $$($(1)_SETTINGS) $(2)
	$$(call run_stage,$(1),floorplan/floorplan,1_floorplan)

$(PNR_BUILD)/$(1)/2_scan.odb: $(PNR_BUILD)/$(1)/1_floorplan.odb flow/scan/swap.tcl flow/scan/cells.tcl $$($(1)_SETTINGS)
	$$(call run_stage,$(1),scan/swap,2_scan)

$(PNR_BUILD)/$(1)/3_power.odb: $(PNR_BUILD)/$(1)/2_scan.odb flow/power/grid.tcl flow/power/$(1).tcl $$($(1)_SETTINGS)
	$$(call run_stage,$(1),power/grid,3_power)

$(PNR_BUILD)/$(1)/4_place.odb $(PNR_BUILD)/$(1)/4_place.def &: $(PNR_BUILD)/$(1)/3_power.odb flow/place/place.tcl \
  flow/place/read_registers.tcl flow/scan/stitch.tcl $$($(1)_SETTINGS)
	$$(call run_stage,$(1),place/place,4_place)

doc/images/$(1)_placed.png: $(PNR_BUILD)/$(1)/4_place.def flow/image/placed.tcl
	LEVEL=$(1) DEF=$$< IMAGE=$$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) PARTITION_LEF=$(word 1,$(PARTITION_VIEWS)) \
	$(VIEWER) flow/image/placed.tcl
	magick $$@ -colors 32 $$@

check-floorplan-$(1): $(PNR_BUILD)/$(1)/4_place.def
	LEVEL=$(1) DEF=$$< PARTITION_LEF=$(word 1,$(PARTITION_VIEWS)) $(VIEWER) scripts/check_floorplan.tcl

early-$(1): $(PNR_BUILD)/$(1)/4_place.def $(2)
	signoff run signoff/$(1).toml --early $$<
endef

$(eval $(call level_rules,vdec_channel,))
$(eval $(call level_rules,vdec,$(PARTITION_VIEWS)))

# partition views for the top, each corner written in a session of its own
$(PARTITION_VIEWS) &: $(PNR_BUILD)/vdec_channel/4_place.odb flow/abstract/partition.tcl
	$(call run_stage,vdec_channel,abstract/partition,5_abstract_slow)

$(PNR_BUILD)/vdec_channel/vdec_channel_%.lib: $(PNR_BUILD)/vdec_channel/4_place.odb flow/abstract/partition.tcl
	$(call run_stage,vdec_channel,abstract/partition,5_abstract_$*,CORNER=$*)

clean-pnr:
	rm -rf $(PNR_BUILD)
