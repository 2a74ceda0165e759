# Flensburg-VDEC implementation

# Hand-off views of both levels. The top's layout, its sign-off and the project's own checks read
# the partition only through these.
VIEWS := build/views
PARTITION_VIEWS := $(VIEWS)/vdec_channel/vdec_channel.lef $(VIEWS)/vdec_channel/vdec_channel_slow.lib
CORNER_VIEWS := $(VIEWS)/vdec_channel/vdec_channel_typ.lib $(VIEWS)/vdec_channel/vdec_channel_fast.lib
PARTITION_GDS := $(VIEWS)/vdec_channel/vdec_channel.gds
CHECK_PARTITION_LEF := $(word 1,$(PARTITION_VIEWS))
CHECK_PARTITION_LIB := $(word 2,$(PARTITION_VIEWS))
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
level_views = $(addprefix $(VIEWS)/$(1)/$(1),.gds .v $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=.%.sdc))
VIEW_FILES := $(call level_views,vdec_channel) $(PARTITION_VIEWS) $(CORNER_VIEWS) \
  $(VIEWS)/vdec_channel/vdec_channel.budget.csv $(call level_views,vdec) $(VIEWS)/vdec/vdec.lef

include tools/tools.mk
include tools/pnr.mk
# checks beside sign-off: fourstate, scan-shift, flat-timing and their self-tests (checks-selftest)
include tools/checks.mk

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

PNR_BUILD := build/pnr
PYTHON_EXE ?= python3
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

NETLIST_vdec_channel ?= build/vdec_channel/synth.v
NETLIST_vdec ?= build/vdec/synth.v
SDC_vdec_channel ?= constraints/vdec_channel.func.sdc
SDC_INPUTS_vdec_channel := constraints/budget.tcl
SDC_vdec ?= constraints/vdec.func.sdc
IMAGE_WIDTH_vdec_channel := 320
IMAGE_WIDTH_vdec := 800

FLOW_COMMON := flow/common/load.tcl flow/common/save.tcl flow/common/keep_clear.tcl
FILL_SCRIPTS := flow/fill/fill.tcl flow/fill/metal.tcl flow/fill/tiles.py
# The top is laid out against budget views of the partition. The routed-layout check and
# sign-off read the partition's own views, and the flat run holds the top to the budget.
BUDGET_VIEWS := $(PNR_BUILD)/vdec/budget/vdec_channel_slow.lib $(PNR_BUILD)/vdec/budget/vdec_channel_fast.lib

.PHONY: place floorplan partition-views images check-floorplan early ci-pnr clean-pnr
.PHONY: route gds views check-route
place: $(PNR_BUILD)/vdec_channel/4_place.def $(PNR_BUILD)/vdec/4_place.def partition-views
floorplan: $(PNR_BUILD)/vdec_channel/1_floorplan.odb $(PNR_BUILD)/vdec/1_floorplan.odb
partition-views: $(PARTITION_VIEWS) $(CORNER_VIEWS)
images: doc/images/vdec_channel_placed.png doc/images/vdec_placed.png doc/images/vdec_channel_routed.png doc/images/vdec_routed.png
check-floorplan: check-floorplan-vdec_channel check-floorplan-vdec
early: early-vdec_channel early-vdec
route: $(PNR_BUILD)/vdec_channel/7_route.odb $(PNR_BUILD)/vdec/7_route.odb
gds: build/vdec_channel/final.gds build/vdec/final.gds
views: $(VIEW_FILES)
	$(MAKE) check-abstract
	$(MAKE) chip-views
check-route: check-route-vdec_channel check-route-vdec

# layout part of continuous integration: both levels placed, held to the floorplan and scan
# targets, and their constraints judged on the placed design
ci-pnr: place
	$(MAKE) -k check-floorplan early

# stage runs, one session and one checkpoint each
run_stage = mkdir -p $(PNR_BUILD)/$(1) && start=$$(date +%s) && \
	$(4) SDC_SCAN_FREE=1 LEVEL=$(1) RESULTS=$(PNR_BUILD)/$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
	PARTITION_LEF=$(word 1,$(PARTITION_VIEWS)) PARTITION_LIB=$(word 1,$(BUDGET_VIEWS)) \
	$(PNR) flow/$(2).tcl 2>&1 | tee $(PNR_BUILD)/$(1)/$(3).log; status=$${PIPESTATUS[0]}; \
	echo "$(1) $(3): $$(( $$(date +%s) - start )) s" | tee -a $(PNR_BUILD)/$(1)/$(3).log; test $$status -eq 0

define level_rules
$(1)_SETTINGS := flow/settings/$(1).tcl $(FLOW_COMMON)

$(PNR_BUILD)/$(1)/1_floorplan.odb: $(NETLIST_$(1)) $(SDC_$(1)) $(SDC_INPUTS_$(1)) flow/floorplan/floorplan.tcl flow/floorplan/$(1).tcl flow/floorplan/pins.tcl constraints/pins/$(1).pins \
  flow/scan/cells.tcl $$($(1)_SETTINGS) $(2)
	$$(call run_stage,$(1),floorplan/floorplan,1_floorplan)

$(PNR_BUILD)/$(1)/2_scan.odb: $(PNR_BUILD)/$(1)/1_floorplan.odb flow/scan/swap.tcl flow/scan/cells.tcl $$($(1)_SETTINGS)
	$$(call run_stage,$(1),scan/swap,2_scan)

$(PNR_BUILD)/$(1)/3_power.odb: $(PNR_BUILD)/$(1)/2_scan.odb flow/power/grid.tcl flow/power/$(1).tcl $$($(1)_SETTINGS)
	$$(call run_stage,$(1),power/grid,3_power)

$(PNR_BUILD)/$(1)/4_place.odb $(PNR_BUILD)/$(1)/4_place.def &: $(PNR_BUILD)/$(1)/3_power.odb flow/place/place.tcl \
  flow/place/read_registers.tcl flow/place/port_buffers.tcl flow/place/pin_distance.tcl flow/scan/stitch.tcl \
  flow/scan/clock_port.tcl flow/spares/spares.tcl flow/spares/clocks.tcl $$($(1)_SETTINGS)
	$$(call run_stage,$(1),place/place,4_place)

doc/images/$(1)_placed.png: $(PNR_BUILD)/$(1)/4_place.def flow/image/placed.tcl
	LEVEL=$(1) DEF=$$< IMAGE=$$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) PARTITION_LEF=$(word 1,$(PARTITION_VIEWS)) \
	$(VIEWER) flow/image/placed.tcl
	magick $$@ -colors 32 $$@

doc/images/$(1)_routed.png: build/$(1)/final.def flow/image/routed.tcl
	LEVEL=$(1) DEF=$$< IMAGE=$$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) PARTITION_LEF=$(word 1,$(PARTITION_VIEWS)) \
	$(VIEWER) flow/image/routed.tcl
	magick $$@ -colors 32 $$@

check-floorplan-$(1): $(PNR_BUILD)/$(1)/4_place.def constraints/pins/$(1).pins
	LEVEL=$(1) DEF=$$< PARTITION_LEF=$(word 1,$(PARTITION_VIEWS)) $(VIEWER) scripts/check_floorplan.tcl

early-$(1): $(PNR_BUILD)/$(1)/4_place.def $(2)
	signoff run signoff/$(1).toml --early $$<

$(PNR_BUILD)/$(1)/5_cts.odb $(PNR_BUILD)/$(1)/6_global.odb $(PNR_BUILD)/$(1)/7_route.odb \
  $(PNR_BUILD)/$(1)/7_fill.odb $(PNR_BUILD)/$(1)/7_eco.odb $(PNR_BUILD)/$(1)/8_finish.odb build/$(1)/final.odb \
  build/$(1)/final.def check-route-$(1): PNR := $(PNR_LATE)

$(PNR_BUILD)/$(1)/5_cts.odb: $(PNR_BUILD)/$(1)/4_place.odb flow/cts/cts.tcl flow/cts/macro_hold.tcl $$($(1)_SETTINGS)
	$$(call run_stage,$(1),cts/cts,5_cts)

$(PNR_BUILD)/$(1)/6_global.odb: $(PNR_BUILD)/$(1)/5_cts.odb flow/route/global.tcl flow/route/block_antennas.tcl $$($(1)_SETTINGS)
	$$(call run_stage,$(1),route/global,6_global)

$(PNR_BUILD)/$(1)/7_route.odb: $(PNR_BUILD)/$(1)/6_global.odb flow/route/detail.tcl $$($(1)_SETTINGS)
	$$(call run_stage,$(1),route/detail,7_route)

# metal fill, before the ECO, which then repairs on wires that see it
$(PNR_BUILD)/$(1)/7_fill.odb: $(PNR_BUILD)/$(1)/7_route.odb $(FILL_SCRIPTS) $$($(1)_SETTINGS)
	$$(call run_stage,$(1),fill/fill,7_fill)

$(PNR_BUILD)/$(1)/7_eco.odb: $(PNR_BUILD)/$(1)/7_fill.odb flow/route/eco.tcl $(FILL_SCRIPTS) $$($(1)_SETTINGS)
	$$(call run_stage,$(1),route/eco,7_eco)

$(PNR_BUILD)/$(1)/8_finish.odb build/$(1)/final.odb build/$(1)/final.def &: $(PNR_BUILD)/$(1)/7_eco.odb \
  flow/finish/finish.tcl flow/place/pin_distance.tcl $$($(1)_SETTINGS)
	$$(call run_stage,$(1),finish/finish,8_finish,FINAL=build/$(1))

build/$(1)/final.gds: build/$(1)/final.def flow/finish/stream.py flow/finish/activ_fill.py $(3) \
  $(if $(filter vdec,$(1)),flow/settings/vdec.tcl)
	LEVEL=$(1) DEF=$$< GDS=build/$(1)/stream.gds LEF_FILES="$(KIT_LEF) $(4)" GDS_FILES="$(KIT_GDS) $(3)" \
	$(PYTHON_EXE) flow/finish/stream.py 2>&1 | grep -v "No mapping for purpose 'BLOCKAGE'"; test $$$${PIPESTATUS[0]} -eq 0
	$(PYTHON_EXE) flow/finish/activ_fill.py build/$(1)/stream.gds $$@ --level $(1) \
	  $(if $(filter vdec,$(1)),--settings flow/settings/vdec.tcl)
	rm build/$(1)/stream.gds

# Held to the routed database: timing ends, constraints, macros, supplies, routes, router
# violations and slack (tb/pending may list the level's slack).
check-route-$(1): build/$(1)/final.odb tb/pending scripts/check_route.tcl
	SDC_SCAN_FREE=1 LEVEL=$(1) RESULTS=$(PNR_BUILD)/$(1) SDC=$(SDC_$(1)) \
	PARTITION_LEF=$(word 1,$(PARTITION_VIEWS)) PARTITION_LIB=$(word 2,$(PARTITION_VIEWS)) \
	$$(PNR) scripts/check_route.tcl 2>&1 | tee $(PNR_BUILD)/$(1)/check_route.log; test $$$${PIPESTATUS[0]} -eq 0
endef

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

$(eval $(call level_rules,vdec_channel,))
$(eval $(call level_rules,vdec,$(PARTITION_VIEWS) $(CORNER_VIEWS) $(BUDGET_VIEWS),$(PARTITION_GDS),$(word 1,$(PARTITION_VIEWS))))

# A copy of the placed partition without the spare cluster nearest its centre must fail the check
# on the spare reach, and a copy with one pin moved two tracks on the pin table, each on no line
# that the placed partition passes.
.PHONY: check-floorplan-selftest
FLOORPLAN_BAD := build/checks/floorplan
check-floorplan-selftest: $(PNR_BUILD)/vdec_channel/4_place.def tests/floorplan/drop_cluster.tcl tests/floorplan/move_pin.tcl \
  scripts/check_floorplan.tcl constraints/pins/vdec_channel.pins
	@rm -rf $(FLOORPLAN_BAD) && mkdir -p $(FLOORPLAN_BAD)
	DEF=$< BAD_DEF=$(FLOORPLAN_BAD)/vdec_channel.def $(VIEWER) tests/floorplan/drop_cluster.tcl
	@LEVEL=vdec_channel DEF=$< $(VIEWER) scripts/check_floorplan.tcl > $(FLOORPLAN_BAD)/placed.txt 2>&1; \
	  grep -q '^pass spare_reach: ' $(FLOORPLAN_BAD)/placed.txt \
	  || { echo "check-floorplan-selftest: FAIL, the placed partition does not pass the spare reach"; exit 1; }
	@if LEVEL=vdec_channel DEF=$(FLOORPLAN_BAD)/vdec_channel.def $(VIEWER) scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_BAD)/dropped.txt 2>&1; then echo "check-floorplan-selftest: FAIL, the check passed the copy"; exit 1; fi
	@grep '^FAIL spare_reach: ' $(FLOORPLAN_BAD)/dropped.txt \
	  || { echo "check-floorplan-selftest: FAIL, the copy did not fail on the spare reach"; exit 1; }
	@test $$(grep -c '^FAIL ' $(FLOORPLAN_BAD)/dropped.txt) -eq $$(( $$(grep -c '^FAIL ' $(FLOORPLAN_BAD)/placed.txt) + 1 )) \
	  || { echo "check-floorplan-selftest: FAIL, the copy failed on other lines too"; grep '^FAIL ' $(FLOORPLAN_BAD)/dropped.txt; exit 1; }
	DEF=$< BAD_DEF=$(FLOORPLAN_BAD)/moved.def PIN=cfg_rdata[0] $(VIEWER) tests/floorplan/move_pin.tcl
	@if LEVEL=vdec_channel DEF=$(FLOORPLAN_BAD)/moved.def $(VIEWER) scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_BAD)/moved.txt 2>&1; then echo "check-floorplan-selftest: FAIL, the check passed the moved pin"; exit 1; fi
	@grep '^FAIL pin_table: pins as in the pin table, 1 not so: cfg_rdata\[0\] at' $(FLOORPLAN_BAD)/moved.txt \
	  || { echo "check-floorplan-selftest: FAIL, the moved pin did not fail the pin table"; grep '^FAIL ' $(FLOORPLAN_BAD)/moved.txt; exit 1; }
	@test $$(grep -c '^FAIL ' $(FLOORPLAN_BAD)/moved.txt) -eq $$(( $$(grep -c '^FAIL ' $(FLOORPLAN_BAD)/placed.txt) + 1 )) \
	  || { echo "check-floorplan-selftest: FAIL, the moved pin failed other lines too"; grep '^FAIL ' $(FLOORPLAN_BAD)/moved.txt; exit 1; }
	@echo "check-floorplan-selftest: passed, the check fails on the spare reach without one cluster and on one moved pin"

# The verdict of ci.sh and signoff.sh on a failing project check against tb/pending, on the
# stored output of the top's floorplan check and the equalizer runs and on copies with faults put in
.PHONY: pending-selftest
pending-selftest: scripts/pending_verdict.py scripts/eq_bench_table.py tests/pending/selftest.sh
	tests/pending/selftest.sh build/checks/pending $(EQ_BENCH_RUNS)

# the top's own clock trunk
$(PNR_BUILD)/vdec/5_cts.odb: flow/cts/trunk.tcl

# clock tree cells of both routed levels: buffers and inverters, leaf and upper, and clock gates
.PHONY: clock-tree
clock-tree: build/vdec_channel/final.def build/vdec/final.def scripts/clock_tree_count.tcl
	@mkdir -p build/checks && rm -f build/checks/clock_tree.txt
	DEF=build/vdec_channel/final.def LEF_FILES="$(KIT_LEF)" $(VIEWER) scripts/clock_tree_count.tcl \
	  | tee -a build/checks/clock_tree.txt; test $${PIPESTATUS[0]} -eq 0
	DEF=build/vdec/final.def LEF_FILES="$(KIT_LEF) $(CHECK_PARTITION_LEF)" $(VIEWER) scripts/clock_tree_count.tcl \
	  | tee -a build/checks/clock_tree.txt; test $${PIPESTATUS[0]} -eq 0

# hand-off views
# Extraction runs in OpenROAD, as sign-off's does. The router's own extraction of the same DEF read
# about 4% more capacitance in all. Unlike sign-off's, it counts the metal fill as grounded metal,
# and FILL_COUNTED=0 leaves the fill out.
EXTRACTOR := openroad -no_init -no_splash -exit -threads $(PNR_THREADS)

# view_step: LEVEL, TOOL, SCRIPT, LOG, ENVIRONMENT
view_step = mkdir -p $(VIEWS)/$(1) && $(5) LEVEL=$(1) VIEWS=$(VIEWS)/$(1) RESULTS=$(PNR_BUILD)/$(1) \
	PARTITION_LEF=$(word 1,$(PARTITION_VIEWS)) PARTITION_LIB=$(word 2,$(PARTITION_VIEWS)) \
	$(2) flow/views/$(3).tcl > $(PNR_BUILD)/$(1)/$(4).log 2>&1 || { tail -20 $(PNR_BUILD)/$(1)/$(4).log; exit 1; }

# view_rules: LEVEL, PARTITION VIEWS THAT THE LEVEL READS, HARD CELLS THAT ITS GDS PLACES
define view_rules
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) &: build/$(1)/final.def flow/views/extract.tcl \
  flow/settings/$(1).tcl $(2)
	$$(call view_step,$(1),$(EXTRACTOR),extract,10_extract,DEF=$$< LEF_FILES="$(KIT_LEF) $(word 1,$(2))")

$(VIEWS)/$(1)/$(1).v: $(PNR_BUILD)/$(1)/8_finish.odb flow/views/netlist.tcl flow/settings/$(1).tcl $(2)
	$$(call view_step,$(1),$(PNR),netlist,10_netlist)

$(VIEWS)/$(1)/$(1).%.sdc: $(PNR_BUILD)/$(1)/8_finish.odb $(VIEWS)/$(1)/$(1)_slow.spef constraints/$(1).%.sdc \
  $(SDC_INPUTS_$(1)) flow/views/constraints.tcl $(2)
	$$(call view_step,$(1),$(PNR),constraints,10_constraints_$$*,env -u SDC_SCAN_FREE MODE=$$*)

$(VIEWS)/$(1)/$(1).gds: build/$(1)/final.gds flow/views/gds.py
	mkdir -p $$(@D) && LEVEL=$(1) GDS=$$< VIEW=$$@ PLACED="$(3)" $(PYTHON_EXE) flow/views/gds.py
endef

$(eval $(call view_rules,vdec_channel,,RM_IHPSG13_1P_256x64_c2_bm_bist=4))
$(eval $(call view_rules,vdec,$(PARTITION_VIEWS) $(CORNER_VIEWS),vdec_channel=4 RM_IHPSG13_1P_256x64_c2_bm_bist=4))

# The top's chip abstract, written from the routed top
$(VIEWS)/vdec/vdec.lef: $(PNR_BUILD)/vdec/8_finish.odb flow/views/abstract.tcl flow/settings/vdec.tcl $(PARTITION_VIEWS)
	$(call view_step,vdec,$(PNR),abstract,10_abstract)


# The abstract held to the routed DEF and the merged GDS (pins, keep-out and cover of every shape)
# and its signal pins to the pin table. The self-test damages copies of the built abstract, and
# each must fail for its own reason.
.PHONY: check-abstract check-abstract-selftest
ABSTRACT_CHECK := build/checks/abstract
ABSTRACT_GDS := $(VIEWS)/vdec/vdec.gds
ABSTRACT_PINS := constraints/pins/vdec.pins
abstract_check = $(PYTHON_EXE) scripts/check_abstract.py --lef $(1) --def build/vdec/final.def \
  --gds $(2) --pins $(ABSTRACT_PINS) --settings flow/settings/vdec.tcl --threads $(CHECKS_THREADS)

check-abstract: $(ABSTRACT_CHECK)/vdec.pass

$(ABSTRACT_CHECK)/vdec.pass: $(VIEWS)/vdec/vdec.lef build/vdec/final.def $(ABSTRACT_GDS) $(ABSTRACT_PINS) \
  flow/settings/vdec.tcl scripts/check_abstract.py
	@mkdir -p $(@D) && rm -f $@
	$(call abstract_check,$<,$(ABSTRACT_GDS)) > $(ABSTRACT_CHECK)/vdec.txt 2>&1; status=$$?; \
	  cat $(ABSTRACT_CHECK)/vdec.txt; test $$status -eq 0 && tail -1 $(ABSTRACT_CHECK)/vdec.txt | grep -qx 'ABSTRACT PASS'
	@cp $(ABSTRACT_CHECK)/vdec.txt $@

# Each case damages the abstract or the merged GDS and takes the other as built. CASES picks some
# of them (make check-abstract-selftest CASES=fill_halo).
check-abstract-selftest: $(ABSTRACT_CHECK)/vdec.pass tests/abstract/damage.py
	@rm -rf $(ABSTRACT_CHECK)/bad && mkdir -p $(ABSTRACT_CHECK)/bad
	$(PYTHON_EXE) tests/abstract/damage.py $(VIEWS)/vdec/vdec.lef $(ABSTRACT_CHECK)/bad --gds $(VIEWS)/vdec/vdec.gds \
	  $(if $(CASES),--cases $(CASES))
	@while IFS=$$'\t' read -r case says; do \
	  bad=$(ABSTRACT_CHECK)/bad/$$case; result=$$bad.txt; lef=$(VIEWS)/vdec/vdec.lef; gds=$(VIEWS)/vdec/vdec.gds; \
	  if [ -f $$bad.lef ]; then lef=$$bad.lef; fi; \
	  if [ -f $$bad.gds ]; then gds=$$bad.gds; fi; \
	  if $(call abstract_check,$$lef,$$gds) > $$result 2>&1; then \
	    echo "check-abstract-selftest: FAIL, the check passed $$case ($$lef, $$gds)"; exit 1; fi; \
	  tail -1 $$result | grep -q '^ABSTRACT FAIL: ' && grep -qF -- "$$says" $$result \
	    || { echo "check-abstract-selftest: FAIL, $$case did not fail with '$$says'"; tail -5 $$result; exit 1; }; \
	  echo "$$case: $$(grep -F -- "$$says" $$result | head -1)"; \
	done < $(ABSTRACT_CHECK)/bad/cases.txt
	@echo "check-abstract-selftest: passed, the check passes the built abstract and fails each damaged copy for its own reason"

# The partition's abstract and timing views, each corner in a session of its own, timed on the
# extraction of its hand-off.
$(PARTITION_VIEWS) &: $(PNR_BUILD)/vdec_channel/8_finish.odb $(VIEWS)/vdec_channel/vdec_channel_slow.spef \
  flow/abstract/partition.tcl
	$(call run_stage,vdec_channel,abstract/partition,9_views_slow,VIEWS=$(VIEWS)/vdec_channel)

$(VIEWS)/vdec_channel/vdec_channel_%.lib: $(PNR_BUILD)/vdec_channel/8_finish.odb $(VIEWS)/vdec_channel/vdec_channel_%.spef \
  flow/abstract/partition.tcl
	$(call run_stage,vdec_channel,abstract/partition,9_views_$*,CORNER=$* VIEWS=$(VIEWS)/vdec_channel)

$(VIEWS)/vdec_channel/vdec_channel.budget.csv: $(VIEWS)/vdec_channel/vdec_channel.func.sdc constraints/budget.tcl \
  flow/views/budget_table.tcl
	tclsh flow/views/budget_table.tcl $< $@

# The top timed alone through the partition's timing views, beside the flat layout on the same
# extraction, so that integrators can see how far the views can be trusted. The flat run counts the
# port budgets from the register that the view run counted them from, which the view run can only
# pick among the top's own registers.
.PHONY: model-timing model-timing-selftest
MODEL := build/checks/model
MODEL_RUNS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
MODEL_FLAT_RUNS := func_slow func_fast shift_slow shift_fast
# the same bound as for the chip models
MODEL_TOLERANCE_NS := 0.030
MODEL_VIEW_LIB := $(VIEWS)/vdec_channel/vdec_channel_%.lib

# model_session: BLOCK, MODE, CORNER, RESULT, and the inputs of the block
model_session = env -u SDC_SCAN_FREE MODEL_BLOCK=$(1) MODEL_MODE=$(2) MODEL_CORNER=$(3) MODEL_RESULT=$(4) \
  MODEL_SDC=constraints/vdec.$(2).sdc $(5) $(PNR) scripts/model_timing.tcl > $(basename $(basename $(4))).log 2>&1 \
  || { grep 'MODEL TIMING ERROR' $(basename $(basename $(4))).log || tail -5 $(basename $(basename $(4))).log; exit 1; }

define model_rules
$(MODEL)/$(1)_$(2).txt: $(VIEWS)/vdec/vdec.v $(VIEWS)/vdec/vdec_$(2).spef $(subst %,$(2),$(MODEL_VIEW_LIB)) \
  constraints/vdec.$(1).sdc scripts/model_timing.tcl
	@mkdir -p $$(@D)
	$$(call model_session,view,$(1),$(2),$$@.part,MODEL_NETLIST=$(VIEWS)/vdec/vdec.v \
	  MODEL_SPEF=$(VIEWS)/vdec/vdec_$(2).spef MODEL_PARTITION_LIB=$(subst %,$(2),$(MODEL_VIEW_LIB)))
	@mv $$@.part $$@
endef

define model_flat_rules
$(MODEL)/flat/$(1)_$(2).txt: $(MODEL)/$(1)_$(2).txt $(VIEWS)/vdec/vdec.v $(VIEWS)/vdec_channel/vdec_channel.v \
  $(VIEWS)/vdec/vdec_$(2).spef $(VIEWS)/vdec_channel/vdec_channel_$(2).spef constraints/vdec.$(1).sdc scripts/model_timing.tcl
	@mkdir -p $$(@D)
	$$(call model_session,flat,$(1),$(2),$$@.part,MODEL_NETLIST=$(VIEWS)/vdec/vdec.v \
	  MODEL_PARTITION_NETLIST=$(VIEWS)/vdec_channel/vdec_channel.v MODEL_SPEF=$(VIEWS)/vdec/vdec_$(2).spef \
	  MODEL_PARTITION_SPEF=$(VIEWS)/vdec_channel/vdec_channel_$(2).spef MODEL_REFERENCE=$$<)
	@mv $$@.part $$@
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rules,$(mode),$(corner)))))
$(foreach run,$(MODEL_FLAT_RUNS),$(eval $(call model_flat_rules,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

model_table = python3 scripts/model_timing_table.py --table $(1)/model_timing.txt --tolerance $(MODEL_TOLERANCE_NS) \
  --view $(foreach run,$(MODEL_RUNS),$(subst _,:,$(run))=$(1)/$(run).txt) \
  --flat $(foreach run,$(MODEL_FLAT_RUNS),$(subst _,:,$(run))=$(1)/flat/$(run).txt)

model-timing: $(MODEL_RUNS:%=$(MODEL)/%.txt) $(MODEL_FLAT_RUNS:%=$(MODEL)/flat/%.txt) scripts/model_timing_table.py
	$(call model_table,$(MODEL))

# A copy of the slow view whose ADC hold arcs read 50 ps less hold than the layout needs must fail
# on the adc group, and a flat run that counts from another register than the view run must stop
# the table.
MODEL_BAD := $(MODEL)/bad
model-timing-selftest: $(MODEL_RUNS:%=$(MODEL)/%.txt) $(MODEL_FLAT_RUNS:%=$(MODEL)/flat/%.txt) \
  tests/models/damage_model.py scripts/model_timing_table.py
	@rm -rf $(MODEL_BAD) && mkdir -p $(MODEL_BAD)/hold/flat $(MODEL_BAD)/reference/flat
	cp $(VIEWS)/vdec_channel/vdec_channel_slow.lib $(MODEL_BAD)/vdec_channel_slow.lib
	for bit in 0 1 2 3 4 5 6 7 8 9; do python3 tests/models/damage_model.py $(MODEL_BAD)/vdec_channel_slow.lib \
	  $(MODEL_BAD)/vdec_channel_slow.lib --pin "adc_data[$$bit]" --type hold_rising --shift -0.05 || exit 1; done
	@for case in hold reference; do cp $(MODEL_RUNS:%=$(MODEL)/%.txt) $(MODEL_BAD)/$$case/ && \
	  cp $(MODEL_FLAT_RUNS:%=$(MODEL)/flat/%.txt) $(MODEL_BAD)/$$case/flat/; done
	rm $(MODEL_BAD)/hold/func_slow.txt
	$(MAKE) -s $(MODEL_BAD)/hold/func_slow.txt MODEL=$(MODEL_BAD)/hold MODEL_VIEW_LIB=$(MODEL_BAD)/vdec_channel_%.lib
	sed -i 's/^reference vclk .*/reference vclk {u_chan0\/u_sync.tip_level[2]$$_DFF_PN0_\/CLK} 2.431885 2.784091/' \
	  $(MODEL_BAD)/reference/flat/func_slow.txt
	@if $(call model_table,$(MODEL_BAD)/hold) > $(MODEL_BAD)/hold.log 2>&1; then \
	  echo "model-timing-selftest: FAIL, the table passed the damaged view"; exit 1; fi
	@grep -q '^miss: func adc hold at slow' $(MODEL_BAD)/hold.log && ! grep '^miss:' $(MODEL_BAD)/hold.log | grep -v '^miss: func adc hold at slow' \
	  || { echo "model-timing-selftest: FAIL, the damaged view failed for another reason"; tail -5 $(MODEL_BAD)/hold.log; exit 1; }
	@if $(call model_table,$(MODEL_BAD)/reference) > $(MODEL_BAD)/reference.log 2>&1; then \
	  echo "model-timing-selftest: FAIL, the table passed runs that count from two registers"; exit 1; fi
	@grep -q '^MODEL TIMING ERROR: func at slow: .* counts from ' $(MODEL_BAD)/reference.log \
	  || { echo "model-timing-selftest: FAIL, the mixed references failed for another reason"; tail -5 $(MODEL_BAD)/reference.log; exit 1; }
	@grep -h '^miss: func adc hold at slow\|^MODEL TIMING ERROR' $(MODEL_BAD)/hold.log $(MODEL_BAD)/reference.log
	@echo "model-timing-selftest: passed, the table fails a view with moved ADC hold arcs and runs with two references"

# The whole decoder as one cell for the chip: a timing model of each corner and mode, each written
# in a session with only its own corner, from the netlists and extraction of the flat timing run.
# The flat run's rules need CHECK_STAGE=final, so these are made through chip-views.
TOP_MODEL_RUNS := func_slow func_typ func_fast shift_slow shift_fast
TOP_MODELS := $(TOP_MODEL_RUNS:%=$(VIEWS)/vdec/vdec_%.lib)
FINAL_NETLISTS := $(CHECKS)/final/vdec.v $(CHECKS)/final/vdec_channel.v

define top_model_rules
$(VIEWS)/vdec/vdec_$(1)_$(2).lib: $(FINAL_NETLISTS) $(VIEWS)/vdec/vdec_$(2).spef $(VIEWS)/vdec_channel/vdec_channel_$(2).spef \
  constraints/vdec.$(1).sdc flow/views/top_model.tcl
	$$(call view_step,vdec,$(PNR),top_model,10_model_$(1)_$(2),env -u SDC_SCAN_FREE MODE=$(1) CORNER=$(2) MODEL=$$@ \
	  TOP_NETLIST=$(CHECKS)/final/vdec.v PARTITION_NETLIST=$(CHECKS)/final/vdec_channel.v \
	  TOP_SPEF=$(VIEWS)/vdec/vdec_$(2).spef PARTITION_SPEF=$(VIEWS)/vdec_channel/vdec_channel_$(2).spef \
	  SDC=constraints/vdec.$(1).sdc)
endef

$(foreach run,$(TOP_MODEL_RUNS),$(eval $(call top_model_rules,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

# The models in a chip context: a netlist of vdec alone with the specification's port delays and
# the budgets' drivers and loads, its devices clocked with the register nearest the mean arrival.
# The flat layout is timed under the same constraints, and every pin's setup and hold slack in the
# model must lie within CHIP_TOLERANCE_NS of the flat one (design plan, section Chip views).
CHIP := build/checks/chip
CHIP_RUNS ?= func_slow func_typ func_fast shift_slow shift_fast
CHIP_TOLERANCE_NS := 0.030
# the self-test and sign-off's fault time only the model, against the flat layout's result as built
CHIP_BLOCKS ?= flat model
FLAT_FINAL := $(CHECKS)/flat-final

# chip_session: BLOCK, MODE, CORNER, RESULT, and the model's file
chip_session = CHIP_BLOCK=$(1) CHIP_MODE=$(2) CHIP_CORNER=$(3) CHIP_RESULT=$(4) CHIP_SDC=tests/cases/vdec_chip.$(2).sdc \
  CHIP_MODEL=$(5) CHIP_NETLIST=tests/cases/vdec_chip.v CHIP_REFERENCE=$(CHIP)/flat_$(2)_$(3).txt \
  CHIP_TOP_NETLIST=$(CHECKS)/final/vdec.v CHIP_PARTITION_NETLIST=$(CHECKS)/final/vdec_channel.v \
  CHIP_TOP_SPEF=$(VIEWS)/vdec/vdec_$(3).spef CHIP_PARTITION_SPEF=$(VIEWS)/vdec_channel/vdec_channel_$(3).spef \
  $(PNR) scripts/chip_timing.tcl

.PHONY: chip-views check-models check-models-selftest
chip-views:
	$(MAKE) CHECK_STAGE=final $(TOP_MODELS) $(FINAL_NETLISTS) $(foreach run,func_slow func_fast shift_slow shift_fast,$(FLAT_FINAL)/$(run).txt)
	$(MAKE) check-models

# The check alone, on what is built. The sign-off flat run's port groups stand beside it where
# that run was made.
check-models:
	@mkdir -p $(CHIP)
	@for run in $(CHIP_RUNS); do mode=$${run%_*}; corner=$${run#*_}; \
	  for block in $(CHIP_BLOCKS); do \
	    $(call chip_session,$${block},$${mode},$${corner},$(CHIP)/$${block}_$${run}.txt,$(VIEWS)/vdec/vdec_$${run}.lib) \
	      > $(CHIP)/$${block}_$${run}.log 2>&1 \
	      || { grep 'CHIP TIMING ERROR' $(CHIP)/$${block}_$${run}.log || tail -5 $(CHIP)/$${block}_$${run}.log; exit 1; }; \
	  done; done
	python3 scripts/chip_timing_table.py --table $(CHIP)/chip_timing.txt --tolerance $(CHIP_TOLERANCE_NS) \
	  $(foreach run,$(CHIP_RUNS),$(subst _,:,$(run))=$(CHIP)/model_$(run).txt,$(CHIP)/flat_$(run).txt$(if $(wildcard $(FLAT_FINAL)/$(run).txt),$(comma)$(FLAT_FINAL)/$(run).txt))

comma := ,

# Two copies of the fast functional model must fail, each on adc2_data[3]: one without its hold
# arc, and one whose hold arc reads 50 ps more slack than the layout has.
CHIP_BAD := $(CHIP)/bad
check-models-selftest:
	@rm -rf $(CHIP_BAD) && mkdir -p $(CHIP_BAD)/dropped/views/vdec $(CHIP_BAD)/moved/views/vdec
	python3 tests/models/damage_model.py $(VIEWS)/vdec/vdec_func_fast.lib $(CHIP_BAD)/dropped/views/vdec/vdec_func_fast.lib \
	  --pin 'adc2_data[3]' --type hold_rising
	python3 tests/models/damage_model.py $(VIEWS)/vdec/vdec_func_fast.lib $(CHIP_BAD)/moved/views/vdec/vdec_func_fast.lib \
	  --pin 'adc2_data[3]' --type hold_rising --shift -0.05
	@for case in dropped moved; do \
	  mkdir -p $(CHIP_BAD)/$$case/check && cp $(CHIP)/flat_func_fast.txt $(CHIP_BAD)/$$case/check/; \
	  if $(MAKE) -s check-models CHIP=$(CHIP_BAD)/$$case/check CHIP_RUNS=func_fast VIEWS=$(CHIP_BAD)/$$case/views \
	    CHIP_BLOCKS=model > $(CHIP_BAD)/$$case/check.log 2>&1; then \
	    echo "check-models-selftest: FAIL, the check passed the $$case model"; exit 1; fi; done
	@grep -q '^miss: adc2_data\[3\] has no hold path in the model' $(CHIP_BAD)/dropped/check/chip_timing.txt \
	  || { echo "check-models-selftest: FAIL, the dropped arc failed for another reason"; exit 1; }
	@grep -q '^miss: adc2_data\[3\] hold: model +[0-9.]* ps from the flat layout' $(CHIP_BAD)/moved/check/chip_timing.txt \
	  || { echo "check-models-selftest: FAIL, the moved arc failed for another reason"; exit 1; }
	@echo "check-models-selftest: passed, the check fails on a dropped and on a moved hold arc of adc2_data[3]"

# Static IR drop of the partition's placed and routed layouts under the place stage's settings and
# sign-off's, one factor at a time. The workload's power comes from a sign-off run of the
# partition, so this stays out of CI.
.PHONY: ir-compare
IR_COMPARE ?= build/checks/ir_compare
IR_RESULTS ?= $(PNR_BUILD)/vdec_channel
IR_WORKLOAD ?= build/signoff/vdec_channel/power/instances.tsv
IR_STAGES := 4_place 8_finish

ir-compare: $(IR_COMPARE)/table.txt

$(IR_COMPARE)/table.txt: $(IR_STAGES:%=$(IR_RESULTS)/%.odb) $(IR_WORKLOAD) scripts/ir_compare.tcl \
  $(vdec_channel_SETTINGS)
	@mkdir -p $(@D)
	for stage in $(IR_STAGES); do \
	  LEVEL=vdec_channel RESULTS=$(IR_RESULTS) SDC=$(SDC_vdec_channel) SDC_SCAN_FREE=1 IR_STAGE=$$stage \
	  IR_WORKLOAD=$(IR_WORKLOAD) IR_TABLE=$(@D)/$$stage.txt $(PNR) scripts/ir_compare.tcl > $(@D)/$$stage.log 2>&1 \
	  || { tail -20 $(@D)/$$stage.log; exit 1; }; \
	done
	cat $(IR_STAGES:%=$(@D)/%.txt) > $@
	cat $@

# Static IR drop of the top fed only where a chip's grid can reach its straps (their ends), beside
# the feed that sign-off uses. The workload's power comes from sign-off runs of both levels, so
# this stays out of CI.
.PHONY: ir-chip-feed ir-chip-feed-selftest
IR_CHIP_FEED ?= build/checks/ir_chip_feed
IR_CHIP_WORKLOAD ?= build/signoff/vdec/power/instances.tsv
IR_CHIP_REPORT ?= build/signoff/vdec/report.json
IR_CHIP_PARTITION_REPORT ?= build/signoff/vdec_channel/report.json
IR_CHIP_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IR_CHIP_INPUTS := build/vdec/final.def $(CHECK_PARTITION_LEF) $(IR_CHIP_WORKLOAD) $(IR_CHIP_REPORT) \
  $(IR_CHIP_PARTITION_REPORT) scripts/ir_chip_feed.tcl

# ir_chip_feed: WORKLOAD, PARTITION REPORT, TABLE
ir_chip_feed = IR_DEF=build/vdec/final.def IR_LEF_FILES="$(KIT_LEF) $(CHECK_PARTITION_LEF)" IR_LIBERTY=$(IR_CHIP_LIBERTY) \
  IR_WORKLOAD=$(1) IR_PARTITION_REPORT=$(2) IR_SIGNOFF_REPORT=$(IR_CHIP_REPORT) IR_TABLE=$(3) \
  openroad -no_init -no_splash -exit -threads $(PNR_THREADS) scripts/ir_chip_feed.tcl

ir-chip-feed: $(IR_CHIP_FEED)/table.txt

$(IR_CHIP_FEED)/table.txt: $(IR_CHIP_INPUTS)
	@mkdir -p $(@D) && rm -f $@
	$(call ir_chip_feed,$(IR_CHIP_WORKLOAD),$(IR_CHIP_PARTITION_REPORT),$@) > $(@D)/ir_chip_feed.log 2>&1 \
	  || { tail -20 $(@D)/ir_chip_feed.log; exit 1; }
	cat $@

# A workload line without a number and a partition run without its power must each stop the run.
IR_CHIP_BAD := $(IR_CHIP_FEED)/bad
ir-chip-feed-selftest: $(IR_CHIP_INPUTS)
	@rm -rf $(IR_CHIP_BAD) && mkdir -p $(IR_CHIP_BAD)
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$NF = "n/a" } 1' $(IR_CHIP_WORKLOAD) > $(IR_CHIP_BAD)/instances.tsv
	sed 's/"power_mw"/"power"/' $(IR_CHIP_PARTITION_REPORT) > $(IR_CHIP_BAD)/report.json
	@if $(call ir_chip_feed,$(IR_CHIP_BAD)/instances.tsv,$(IR_CHIP_PARTITION_REPORT),$(IR_CHIP_BAD)/table.txt) \
	  > $(IR_CHIP_BAD)/workload.log 2>&1; then echo "ir-chip-feed-selftest: FAIL, it ran on a broken workload"; exit 1; fi
	@grep -q 'unparsed line in $(IR_CHIP_BAD)/instances.tsv' $(IR_CHIP_BAD)/workload.log \
	  || { echo "ir-chip-feed-selftest: FAIL, the broken workload stopped it for another reason"; tail -3 $(IR_CHIP_BAD)/workload.log; exit 1; }
	@if $(call ir_chip_feed,$(IR_CHIP_WORKLOAD),$(IR_CHIP_BAD)/report.json,$(IR_CHIP_BAD)/table.txt) \
	  > $(IR_CHIP_BAD)/partition.log 2>&1; then echo "ir-chip-feed-selftest: FAIL, it ran without the partition's power"; exit 1; fi
	@grep -q 'no figures.power_mw in $(IR_CHIP_BAD)/report.json' $(IR_CHIP_BAD)/partition.log \
	  || { echo "ir-chip-feed-selftest: FAIL, the partition report stopped it for another reason"; tail -3 $(IR_CHIP_BAD)/partition.log; exit 1; }
	@echo "ir-chip-feed-selftest: passed, a broken workload line and a partition run without power each stop the run"

# The partition's static IR drop as sign-off's solver reads it, with and without its decap cells
# (run record IR1). The workload's power comes from a sign-off run of the partition, so this stays
# out of CI.
.PHONY: ir-decaps
IR_DECAPS ?= build/checks/ir_decaps
IR_DECAPS_DEF ?= build/vdec_channel/final.def

ir-decaps: $(IR_DECAPS_DEF) $(IR_WORKLOAD) scripts/ir_decaps.tcl
	@mkdir -p $(IR_DECAPS) && rm -f $(IR_DECAPS)/table.txt
	for variant in with_decaps without_decaps; do \
	  IR_DEF=$(IR_DECAPS_DEF) IR_WORKLOAD=$(IR_WORKLOAD) IR_WORK=$(IR_DECAPS) IR_VARIANT=$$variant \
	  openroad -no_init -no_splash -exit -threads $(PNR_THREADS) scripts/ir_decaps.tcl > $(IR_DECAPS)/$$variant.log 2>&1 \
	  || { tail -20 $(IR_DECAPS)/$$variant.log; exit 1; }; \
	done
	cat $(IR_DECAPS)/with_decaps.txt $(IR_DECAPS)/without_decaps.txt | tee $(IR_DECAPS)/table.txt

# budget views: the partition's timing model with every budgeted port held to its share
$(PNR_BUILD)/vdec/budget/vdec_channel_%.lib: $(VIEWS)/vdec_channel/vdec_channel_%.lib $(PNR_BUILD)/vdec_channel/8_finish.odb \
  $(VIEWS)/vdec_channel/vdec_channel_%.spef flow/abstract/budget.tcl $(SDC_vdec_channel) $(SDC_INPUTS_vdec_channel)
	@mkdir -p $(@D)
	SDC_SCAN_FREE=1 LEVEL=vdec_channel RESULTS=$(PNR_BUILD)/vdec_channel SDC=$(SDC_vdec_channel) CORNER=$* VIEW=$< BUDGET_VIEW=$@ VIEW_SPEF=$(VIEWS)/vdec_channel/vdec_channel_$*.spef \
	$(PNR) flow/abstract/budget.tcl > $(@D)/budget_$*.log 2>&1 || { tail -20 $(@D)/budget_$*.log; exit 1; }
	@grep -E '^budget: [0-9]+ (port registers|port bits)' $(@D)/budget_$*.log

clean-pnr:
	rm -rf $(PNR_BUILD)

# the last netlist of the flow against the RTL, at both levels
.PHONY: equiv-last ci
equiv-last: build/vdec_channel/final.def build/vdec/final.def
	$(MAKE) equiv-vdec_channel EQ_NETLIST=build/vdec_channel/final.v
	$(MAKE) equiv-vdec EQ_NETLIST=build/vdec/final.v

# everything that continuous integration runs; the closing line counts the steps
ci:
	scripts/ci.sh

# every level from RTL to GDS, the whole sign-off of each and the project's own checks
.PHONY: signoff
signoff: gds views
	scripts/signoff.sh

# the top outline study of run F1
include tools/study.mk

# timing with the metal fill counted, which sign-off's extraction leaves out: fill-timing and its self-test
include fill_timing.mk

# the equalizer's runs at every EQ_STEP and its trace against the cycle model: eq-bench, eq-trace
include tools/eq.mk

# Registers of each clock that the other domain's reset assertion reaches between clock edges,
# which the sign-off crossing check leaves out. video_seq takes cross_seq, which rrst_n clears, and
# feeds only the status synchronizer, and the register side compares it only with a request issued
# after the reset.
.PHONY: check-reset-reach
RESET_REACH := $(PYTHON_EXE) scripts/check_reset_reach.py build/vdec/synth.v \
  --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --hold scan_en=0 --hold test_mode=0 \
  --first-stage '*.stage1*'
check-reset-reach: build/vdec/synth.v scripts/check_reset_reach.py
	$(RESET_REACH) --reset vrst_n --clock rclk
	$(RESET_REACH) --reset rrst_n --clock vclk --allow 'u_hub.video_seq*'

# the same check on crossing control that vrst_n clears at once, which must fail on reg_ack
.PHONY: check-reset-reach-selftest
check-reset-reach-selftest: tests/reset_reach/crossing_reset.v scripts/check_reset_reach.py
	@mkdir -p build/checks
	@if $(subst build/vdec/synth.v,$<,$(RESET_REACH)) --reset vrst_n --clock rclk > build/checks/reset_reach_bad.txt 2>&1; then \
	  echo "check-reset-reach-selftest: FAIL, the check passed the bad crossing"; exit 1; fi
	@grep -q '^REACHED register reg_ack_reg (data): accept_gate/A <- cross_req_reg/RESET_B <- vrst_n$$' build/checks/reset_reach_bad.txt \
	  || { echo "check-reset-reach-selftest: FAIL, reg_ack_reg not reached"; cat build/checks/reset_reach_bad.txt; exit 1; }
	@echo "check-reset-reach-selftest: passed, the check fails on an acknowledge behind crossing control that vrst_n clears"
