# Functional ECO 1 on release 1.3's routed and filled partition (design plan, section Functional
# ECO 1). Release 1.3's database is copied into the ECO's own tree and never written.

ECO1_PNR := $(ECO1)/pnr/vdec_channel
ECO1_FINAL := $(ECO1)/vdec_channel
ECO1_SCRIPTS := flow/eco1/edit.tcl $(FILL_SCRIPTS) $(vdec_channel_SETTINGS)
ECO1_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco1-layout
eco1-layout: $(ECO1_FINAL)/final.odb

# eco1_stage: SCRIPT, CHECKPOINT, ENVIRONMENT
eco1_stage = mkdir -p $(ECO1_PNR) && start=$$(date +%s) && \
	$(3) SDC_SCAN_FREE=1 LEVEL=vdec_channel RESULTS=$(ECO1_PNR) SDC=$(SDC_vdec_channel) \
	$(PNR_LATE) flow/eco1/$(1).tcl 2>&1 | tee $(ECO1_PNR)/$(2).log; status=$${PIPESTATUS[0]}; \
	echo "vdec_channel eco1 $(2): $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_PNR)/$(2).log; test $$status -eq 0

$(ECO1_PNR)/0_start.odb: build/vdec_channel/final.odb
	@mkdir -p $(@D)
	cp $< $@

# the changed and new registers from both synthesized netlists, their cones as edits on the
# layout's netlist
$(ECO1_PNR)/edits.tcl: build/vdec_channel/synth.v $(ECO1_FINAL)/synth.v build/vdec_channel/final.odb \
  flow/eco1/cone_diff.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco1/cone_diff.py build/vdec_channel/synth.v $(ECO1_FINAL)/synth.v $(ECO1_LIBERTY) $@.part \
	  --layout build/vdec_channel/final.v --work $(ECO1_PNR)/cones 2>&1 | tee $(ECO1_PNR)/cones.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

$(ECO1_PNR)/1_patch.odb: $(ECO1_PNR)/0_start.odb $(ECO1_PNR)/edits.tcl flow/eco1/patch.tcl flow/scan/cells.tcl $(ECO1_SCRIPTS)
	$(call eco1_stage,patch,1_patch,EDITS=$(ECO1_PNR)/edits.tcl)

$(ECO1_PNR)/2_route.odb: $(ECO1_PNR)/1_patch.odb flow/eco1/route.tcl $(ECO1_SCRIPTS)
	$(call eco1_stage,route,2_route)

$(ECO1_PNR)/3_repair.odb $(ECO1_FINAL)/final.odb $(ECO1_FINAL)/final.def $(ECO1_FINAL)/final.v &: \
  $(ECO1_PNR)/2_route.odb flow/eco1/repair.tcl $(ECO1_SCRIPTS)
	$(call eco1_stage,repair,3_repair,FINAL=$(ECO1_FINAL))
