# Views of the ECO'd partition, the top's GDS around them, and the project's own checks on both

# the ECO'd layout (final.odb, final.def, final.v), the ECO's synthesis, and the tree written here
ECO1_PARTITION ?= $(ECO1)/vdec_channel
ECO1_SYNTH ?= $(ECO1)/vdec_channel/synth.v
ECO1_OUT ?= $(ECO1)
ECO1_VIEWS := $(ECO1_OUT)/views
ECO1_WORK := $(ECO1_OUT)/views_work
ECO1_CHECKS := $(ECO1_OUT)/checks
ECO1_BUDGET := $(ECO1_OUT)/budget

ECO1_CHANNEL := $(ECO1_VIEWS)/vdec_channel/vdec_channel
ECO1_RELEASE_LEF := $(word 1,$(PARTITION_VIEWS))
ECO1_TOP_LINKED := vdec.lef vdec.v $(VIEW_CORNERS:%=vdec_%.spef) $(VIEW_MODES:%=vdec.%.sdc)
ECO1_CHANNEL_VIEWS := $(addprefix $(ECO1_CHANNEL),.gds .v $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=.%.sdc) .lef \
  $(VIEW_CORNERS:%=_%.lib) .budget.csv)
ECO1_BUDGET_VIEWS := $(ECO1_BUDGET)/vdec_channel_slow.lib $(ECO1_BUDGET)/vdec_channel_fast.lib
ECO1_TOP_GDS := $(ECO1_OUT)/vdec/final.gds
ECO1_TOP_VIEWS := $(ECO1_VIEWS)/vdec/vdec.gds $(addprefix $(ECO1_VIEWS)/vdec/,$(ECO1_TOP_LINKED))
ECO1_LEF_PASS := $(ECO1_CHECKS)/lef/vdec_channel.pass
ECO1_VIEW_FILES := $(ECO1_CHANNEL_VIEWS) $(ECO1_LEF_PASS) $(ECO1_BUDGET_VIEWS) $(ECO1_TOP_GDS) $(ECO1_TOP_VIEWS)
ECO1_MODELS := $(TOP_MODEL_RUNS:%=$(ECO1_VIEWS)/vdec/vdec_%.lib)
ECO1_FINAL_NETLISTS := $(ECO1_CHECKS)/final/vdec.v $(ECO1_CHECKS)/final/vdec_channel.v
ECO1_FLAT_RUNS := func_slow func_fast shift_slow shift_fast

# The top's layout stays release 1.3's, and its abstract, netlist, extraction and constraints are
# linked from there. The ECO's targets stop where make would remake one of release 1.3's files.
ECO1_RELEASE_INPUTS := build/vdec/final.odb build/vdec/final.def build/vdec/synth.v $(ECO1_RELEASE_LEF) \
  $(addprefix $(VIEWS)/vdec/,$(ECO1_TOP_LINKED))
eco1_release_current = $(MAKE) -s -q $(ECO1_RELEASE_INPUTS) \
  || { echo "eco1: release 1.3 is out of date, so make gds views must run first"; exit 1; }

# eco1_step: LEVEL, TOOL, SCRIPT, LOG, ENVIRONMENT
# The view scripts read a finished layout as RESULTS/8_finish.odb, so the ECO'd database is linked
# there under that name.
eco1_step = mkdir -p $(sort $(ECO1_VIEWS)/$(1) $(ECO1_WORK)/$(1) $(ECO1_WORK)/vdec_channel) && \
	ln -sfn $(abspath $(ECO1_PARTITION)/final.odb) $(ECO1_WORK)/vdec_channel/8_finish.odb && \
	$(5) LEVEL=$(1) VIEWS=$(ECO1_VIEWS)/$(1) RESULTS=$(ECO1_WORK)/$(1) \
	$(2) $(3) > $(ECO1_WORK)/$(1)/$(4).log 2>&1 || { tail -20 $(ECO1_WORK)/$(1)/$(4).log; exit 1; }

ECO1_CHECK_MAKE = $(MAKE) CHECK_STAGE=final CHECKS=$(ECO1_CHECKS) CHECK_RESULTS_vdec_channel=$(ECO1_PARTITION) \
  CHECK_PARTITION_LEF=$(ECO1_CHANNEL).lef CHECK_PARTITION_LIB=$(ECO1_CHANNEL)_slow.lib \
  FILL_TIMING=$(ECO1_CHECKS)/fill_timing FILL_DEF_vdec_channel=$(ECO1_PARTITION)/final.def \
  FILL_LIB_vdec_slow=$(ECO1_CHANNEL)_slow.lib FILL_LIB_vdec_fast=$(ECO1_CHANNEL)_fast.lib \
  FOURSTATE_RTL_ROOT=$(ECO1_SRC) FOURSTATE_SYNTH_vdec_channel=$(ECO1_SYNTH) \
  ABSTRACT_CHECK=$(ECO1_CHECKS)/abstract ABSTRACT_GDS=$(ECO1_VIEWS)/vdec/vdec.gds CHIP=$(ECO1_CHECKS)/chip

# The partition's hand-off extraction goes only to the flat runs. On the fill check's command line
# it would outrank that check's own extractions, which are set for each of its targets.
ECO1_FLAT_SPEF := FLAT_SPEF_vdec_channel_slow=$(ECO1_CHANNEL)_slow.spef FLAT_SPEF_vdec_channel_fast=$(ECO1_CHANNEL)_fast.spef

# The checks run as the release's rules with the variables above. Within those runs the rules
# below would name the same files as the release's and are left out.
ifneq ($(CHECKS),$(ECO1_CHECKS))

.PHONY: eco1-views eco1-force

eco1-views:
	@$(eco1_release_current)
	$(MAKE) $(ECO1_VIEW_FILES)

eco1-force:

# partition GDS, streamed and filled as the release's
$(ECO1_WORK)/vdec_channel/final.gds: $(ECO1_PARTITION)/final.def flow/finish/stream.py flow/finish/activ_fill.py
	@mkdir -p $(@D)
	LEVEL=vdec_channel DEF=$< GDS=$(@D)/stream.gds LEF_FILES="$(KIT_LEF)" GDS_FILES="$(KIT_GDS)" \
	$(PYTHON_EXE) flow/finish/stream.py 2>&1 | grep -v "No mapping for purpose 'BLOCKAGE'"; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON_EXE) flow/finish/activ_fill.py $(@D)/stream.gds $@ --level vdec_channel
	rm $(@D)/stream.gds

$(ECO1_CHANNEL).gds: $(ECO1_WORK)/vdec_channel/final.gds flow/views/gds.py
	mkdir -p $(@D) && LEVEL=vdec_channel GDS=$< VIEW=$@ PLACED="RM_IHPSG13_1P_256x64_c2_bm_bist=4" \
	  $(PYTHON_EXE) flow/views/gds.py

# partition views
$(VIEW_CORNERS:%=$(ECO1_CHANNEL)_%.spef) &: $(ECO1_PARTITION)/final.def flow/views/extract.tcl flow/settings/vdec_channel.tcl
	$(call eco1_step,vdec_channel,$(EXTRACTOR),flow/views/extract.tcl,10_extract,DEF=$< LEF_FILES="$(KIT_LEF)")

$(ECO1_CHANNEL).v: $(ECO1_PARTITION)/final.odb flow/views/netlist.tcl flow/settings/vdec_channel.tcl
	$(call eco1_step,vdec_channel,$(PNR),flow/views/netlist.tcl,10_netlist)

$(ECO1_CHANNEL).%.sdc: $(ECO1_PARTITION)/final.odb $(ECO1_CHANNEL)_slow.spef constraints/vdec_channel.%.sdc \
  $(SDC_INPUTS_vdec_channel) flow/views/constraints.tcl
	$(call eco1_step,vdec_channel,$(PNR),flow/views/constraints.tcl,10_constraints_$*,env -u SDC_SCAN_FREE MODE=$*)

# abstract and timing views, each corner in a session of its own
$(ECO1_CHANNEL).lef $(ECO1_CHANNEL)_slow.lib &: $(ECO1_PARTITION)/final.odb $(ECO1_CHANNEL)_slow.spef \
  $(SDC_vdec_channel) $(SDC_INPUTS_vdec_channel) flow/abstract/partition.tcl
	$(call eco1_step,vdec_channel,$(PNR),flow/abstract/partition.tcl,9_views_slow,SDC_SCAN_FREE=1 SDC=$(SDC_vdec_channel))

$(ECO1_CHANNEL)_%.lib: $(ECO1_PARTITION)/final.odb $(ECO1_CHANNEL)_%.spef $(SDC_vdec_channel) $(SDC_INPUTS_vdec_channel) \
  flow/abstract/partition.tcl
	$(call eco1_step,vdec_channel,$(PNR),flow/abstract/partition.tcl,9_views_$*,SDC_SCAN_FREE=1 SDC=$(SDC_vdec_channel) CORNER=$*)

$(ECO1_CHANNEL).budget.csv: $(ECO1_CHANNEL).func.sdc constraints/budget.tcl flow/views/budget_table.tcl
	tclsh flow/views/budget_table.tcl $< $@

# The top's layout places release 1.3's abstract, so the ECO'd one must be the same file.
eco1_lef_compare = diff -u -I '^\# generated-by:' $(1) $(2)

$(ECO1_LEF_PASS): $(ECO1_CHANNEL).lef $(ECO1_RELEASE_LEF)
	@mkdir -p $(@D) && rm -f $@
	@$(call eco1_lef_compare,$(ECO1_RELEASE_LEF),$<) > $(@D)/vdec_channel.diff; status=$$?; \
	  if [ $$status -ne 0 ]; then head -40 $(@D)/vdec_channel.diff; \
	    echo "eco1 lef: FAIL, $< is not release 1.3's abstract (diff status $$status, $(@D)/vdec_channel.diff)"; exit 1; fi
	@echo "eco1 lef: $< equals $(ECO1_RELEASE_LEF) in pins, outline and obstructions" | tee $@

# A copy of the ECO'd abstract with one pin a track to the side must fail the comparison.
.PHONY: eco1-check-lef-selftest
ECO1_LEF_BAD := $(ECO1_CHECKS)/lef/bad
eco1-check-lef-selftest: $(ECO1_CHANNEL).lef
	@rm -rf $(ECO1_LEF_BAD) && mkdir -p $(ECO1_LEF_BAD)
	awk '!moved && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; moved = 1 } 1' $< > $(ECO1_LEF_BAD)/vdec_channel.lef
	@if $(call eco1_lef_compare,$(ECO1_RELEASE_LEF),$(ECO1_LEF_BAD)/vdec_channel.lef) > $(ECO1_LEF_BAD)/moved.diff; then \
	  echo "eco1-check-lef-selftest: FAIL, the comparison passed an abstract with a moved pin"; exit 1; fi
	@grep -q '^+ *RECT ' $(ECO1_LEF_BAD)/moved.diff \
	  || { echo "eco1-check-lef-selftest: FAIL, the moved pin failed for another reason"; exit 1; }
	@echo "eco1-check-lef-selftest: passed, an abstract with one pin moved by 0.48 um fails the comparison"

# budget views, as the top's layout would read them
$(ECO1_BUDGET)/vdec_channel_%.lib: $(ECO1_CHANNEL)_%.lib $(ECO1_PARTITION)/final.odb $(ECO1_CHANNEL)_%.spef \
  flow/abstract/budget.tcl $(SDC_vdec_channel) $(SDC_INPUTS_vdec_channel)
	@mkdir -p $(@D)
	$(call eco1_step,vdec_channel,$(PNR),flow/abstract/budget.tcl,budget_$*,SDC_SCAN_FREE=1 SDC=$(SDC_vdec_channel) \
	  CORNER=$* VIEW=$< BUDGET_VIEW=$@ VIEW_SPEF=$(ECO1_CHANNEL)_$*.spef)
	@grep -E '^budget: [0-9]+ (port registers|port bits)' $(ECO1_WORK)/vdec_channel/budget_$*.log

# top GDS: release 1.3's top layout with the ECO'd partition inside
$(ECO1_TOP_GDS): build/vdec/final.def $(ECO1_CHANNEL).gds $(ECO1_CHANNEL).lef $(ECO1_LEF_PASS) flow/finish/stream.py \
  flow/finish/activ_fill.py flow/settings/vdec.tcl
	@mkdir -p $(@D)
	LEVEL=vdec DEF=$< GDS=$(@D)/stream.gds LEF_FILES="$(KIT_LEF) $(ECO1_CHANNEL).lef" GDS_FILES="$(KIT_GDS) $(ECO1_CHANNEL).gds" \
	$(PYTHON_EXE) flow/finish/stream.py 2>&1 | grep -v "No mapping for purpose 'BLOCKAGE'"; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON_EXE) flow/finish/activ_fill.py $(@D)/stream.gds $@ --level vdec --settings flow/settings/vdec.tcl
	rm $(@D)/stream.gds

$(ECO1_VIEWS)/vdec/vdec.gds: $(ECO1_TOP_GDS) flow/views/gds.py
	mkdir -p $(@D) && LEVEL=vdec GDS=$< VIEW=$@ PLACED="vdec_channel=4 RM_IHPSG13_1P_256x64_c2_bm_bist=4" \
	  $(PYTHON_EXE) flow/views/gds.py

$(addprefix $(ECO1_VIEWS)/vdec/,$(ECO1_TOP_LINKED)): $(ECO1_VIEWS)/vdec/%: $(VIEWS)/vdec/%
	mkdir -p $(@D) && ln -sfn $(abspath $<) $@

# -----------------------------------------------------------------------------------------------
# the project's own checks on the ECO tree

ECO1_CHECK_TARGETS := eco1-flat-timing eco1-fill-timing eco1-fourstate eco1-scan-shift eco1-check-abstract eco1-chip-views
.PHONY: eco1-checks $(ECO1_CHECK_TARGETS)

# every check, one after the other, each with its own log; any miss fails the target
eco1-checks: eco1-views
	@mkdir -p $(ECO1_CHECKS)
	@status=0; for check in $(ECO1_CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$check > $(ECO1_CHECKS)/$$check.log 2>&1; then echo "$$check: PASS"; \
	  else echo "$$check: FAIL ($(ECO1_CHECKS)/$$check.log)"; status=1; fi; \
	done; exit $$status

# flat timing on all four instances, with the budget use of each instance's ports
eco1-flat-timing:
	@$(eco1_release_current)
	$(MAKE) $(ECO1_CHANNEL)_slow.spef $(ECO1_CHANNEL).lef $(ECO1_CHANNEL)_slow.lib
	$(ECO1_CHECK_MAKE) $(ECO1_FLAT_SPEF) flat-timing

eco1-fill-timing:
	@$(eco1_release_current)
	$(MAKE) $(ECO1_CHANNEL).lef $(ECO1_CHANNEL)_slow.lib $(ECO1_CHANNEL)_fast.lib
	$(ECO1_CHECK_MAKE) fill-timing

eco1-fourstate:
	@$(eco1_release_current)
	$(MAKE) eco1-src
	$(ECO1_CHECK_MAKE) fourstate

eco1-scan-shift:
	@$(eco1_release_current)
	$(MAKE) $(ECO1_CHANNEL).lef $(ECO1_CHANNEL)_slow.lib
	$(ECO1_CHECK_MAKE) scan-shift

eco1-check-abstract:
	@$(eco1_release_current)
	$(MAKE) $(ECO1_VIEWS)/vdec/vdec.gds
	$(ECO1_CHECK_MAKE) check-abstract

# vdec's timing models from the ECO's flat netlists and extraction, and their check in a chip context
eco1-chip-views:
	@$(eco1_release_current)
	$(MAKE) $(VIEW_CORNERS:%=$(ECO1_CHANNEL)_%.spef) $(ECO1_CHANNEL).lef $(ECO1_CHANNEL)_slow.lib \
	  $(VIEW_CORNERS:%=$(ECO1_VIEWS)/vdec/vdec_%.spef)
	$(ECO1_CHECK_MAKE) $(ECO1_FLAT_SPEF) $(ECO1_FINAL_NETLISTS) $(ECO1_FLAT_RUNS:%=$(ECO1_CHECKS)/flat-final/%.txt)
	$(MAKE) $(ECO1_MODELS)
	$(ECO1_CHECK_MAKE) VIEWS=$(ECO1_VIEWS) check-models

# The flat netlists are written by the checks' own rule, which the release's rules redirect.
$(ECO1_FINAL_NETLISTS): eco1-force
	$(ECO1_CHECK_MAKE) $@

define eco1_model_rules
$(ECO1_VIEWS)/vdec/vdec_$(1)_$(2).lib: $(ECO1_FINAL_NETLISTS) $(ECO1_VIEWS)/vdec/vdec_$(2).spef $(ECO1_CHANNEL)_$(2).spef \
  constraints/vdec.$(1).sdc flow/views/top_model.tcl
	$$(call eco1_step,vdec,$(PNR),flow/views/top_model.tcl,10_model_$(1)_$(2),env -u SDC_SCAN_FREE MODE=$(1) CORNER=$(2) \
	  MODEL=$$@ TOP_NETLIST=$(ECO1_CHECKS)/final/vdec.v PARTITION_NETLIST=$(ECO1_CHECKS)/final/vdec_channel.v \
	  TOP_SPEF=$(ECO1_VIEWS)/vdec/vdec_$(2).spef PARTITION_SPEF=$(ECO1_CHANNEL)_$(2).spef SDC=constraints/vdec.$(1).sdc)
endef

$(foreach run,$(TOP_MODEL_RUNS),$(eval $(call eco1_model_rules,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

endif
