# Top outline study (runs F1a to F1e): the study floorplan of one arrangement, then the flow's
# own stages to detailed routing and the hub-to-cfg wire measurement, in build/study/NAME.
# make study-east_row_60 rebuilds one; the arrangements are the files in flow/floorplan/study.

STUDY := build/study
STUDY_STAGES := scan/swap:2_scan power/grid:3_power place/place:4_place cts/cts:5_cts \
  route/global:6_global route/detail:7_route

study-%: build/vdec/synth.v $(PARTITION_VIEWS) $(CORNER_VIEWS) flow/floorplan/study/%.tcl
	@mkdir -p $(STUDY)/$*
	@set -e; export LEVEL=vdec SDC_SCAN_FREE=1 NETLIST=build/vdec/synth.v SDC=constraints/vdec.func.sdc \
	  PARTITION_LEF=$(word 1,$(PARTITION_VIEWS)) PARTITION_LIB=$(word 2,$(PARTITION_VIEWS)) \
	  ARRANGEMENT=$* RESULTS=$(STUDY)/$*; \
	$(PNR) flow/floorplan/study/floorplan.tcl > $(STUDY)/$*/1_floorplan.log 2>&1; \
	for step in $(STUDY_STAGES); do \
	  $(PNR) flow/$${step%%:*}.tcl > $(STUDY)/$*/$${step##*:}.log 2>&1 || { echo "study $*: $${step##*:} failed"; exit 1; }; \
	done; \
	$(PNR) flow/floorplan/study/wires.tcl > $(STUDY)/$*/wires.log 2>&1
	@grep -h -E '^study|cfg wire' $(STUDY)/$*/1_floorplan.log $(STUDY)/$*/wires.log
