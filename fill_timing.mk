# Timing with the metal fill counted (architecture plan, section Metal fill)
#
# Sign-off's extraction leaves the fill out, so each level is extracted here once with its fill as
# grounded metal and once without. The clock nets and the data nets are then timed with and without
# it apart, because fill on a capture clock hides as much slack as it costs on the data.

FILL_TIMING := build/checks/fill_timing
FILL_LEVELS := vdec_channel vdec
FILL_VARIANTS := none all data clock
FILL_MODES := func shift
FILL_CORNERS := slow fast
# the SRAM macro, and its Liberty's max_transition on every input at each corner
FILL_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
FILL_SRAM_SLEW := slow=0.5952 fast=0.38

FILL_DEF_vdec_channel ?= build/vdec_channel/final.def
FILL_DEF_vdec ?= build/vdec/final.def
FILL_LEF_vdec_channel := $(KIT_LEF)
FILL_LEF_vdec := $(KIT_LEF) $(CHECK_PARTITION_LEF)
FILL_LIB_vdec_slow := $(VIEWS)/vdec_channel/vdec_channel_slow.lib
FILL_LIB_vdec_fast := $(VIEWS)/vdec_channel/vdec_channel_fast.lib
FILL_NETLISTS := $(CHECKS)/final/vdec.v $(CHECKS)/final/vdec_channel.v

# fill_spef: VARIANT, LEVEL, CORNER
fill_spef = $(FILL_TIMING)/spef/$(1)/$(2)/$(2)_$(3).spef

# fill_session: LEVEL, MODE, CORNER, SPEF
fill_session = env -u SDC_SCAN_FREE FILL_LEVEL=$(1) FILL_MODE=$(2) FILL_CORNER=$(3) FILL_SPEF=$(4) \
  FILL_DEF=$(FILL_DEF_$(1)) FILL_SDC=constraints/$(1).$(2).sdc FILL_LEF_FILES="$(FILL_LEF_$(1))" \
  FILL_PARTITION_LIB="$(FILL_LIB_$(1)_$(3))" FILL_SRAM=$(FILL_SRAM)

.PHONY: fill-timing fill-timing-selftest

# extraction of each level, with the fill (all) and without (none)
# fill_extract_rules: LEVEL, VARIANT, FILL_COUNTED
define fill_extract_rules
$(foreach corner,slow typ fast,$(call fill_spef,$(2),$(1),$(corner))) &: $(FILL_DEF_$(1)) flow/views/extract.tcl \
  flow/settings/$(1).tcl $(filter-out $(KIT_LEF),$(FILL_LEF_$(1)))
	@mkdir -p $(FILL_TIMING)/spef/$(2)/$(1)
	@FILL_COUNTED=$(3) LEVEL=$(1) VIEWS=$(FILL_TIMING)/spef/$(2)/$(1) DEF=$(FILL_DEF_$(1)) LEF_FILES="$(FILL_LEF_$(1))" \
	  $(EXTRACTOR) flow/views/extract.tcl > $(FILL_TIMING)/spef/$(2)/$(1)/extract.log 2>&1 \
	  || { tail -20 $(FILL_TIMING)/spef/$(2)/$(1)/extract.log; exit 1; }
	@grep '^extract: fill' $(FILL_TIMING)/spef/$(2)/$(1)/extract.log
endef

$(foreach level,$(FILL_LEVELS),$(eval $(call fill_extract_rules,$(level),all,1)))
$(foreach level,$(FILL_LEVELS),$(eval $(call fill_extract_rules,$(level),none,0)))

# Clock nets are the nets on a pin of the clock network in functional mode. Shift mode finds the
# same nets at both levels, and so do the nets that the clock tree builder marked.
define fill_clock_rules
$(FILL_TIMING)/$(1).clock_nets: $(call fill_spef,none,$(1),slow) $(FILL_DEF_$(1)) constraints/$(1).func.sdc \
  scripts/fill_timing.tcl $(filter-out $(KIT_LEF),$(FILL_LEF_$(1))) $(FILL_LIB_$(1)_slow)
	@$(call fill_session,$(1),func,slow,$$<) FILL_CLOCK_NETS=$$@.part \
	  $(PNR_SESSION) scripts/fill_timing.tcl > $(FILL_TIMING)/$(1).clock_nets.log 2>&1 \
	  || { grep 'FILL TIMING ERROR' $(FILL_TIMING)/$(1).clock_nets.log || tail -5 $(FILL_TIMING)/$(1).clock_nets.log; exit 1; }
	@mv $$@.part $$@
	@grep '^fill timing: ' $(FILL_TIMING)/$(1).clock_nets.log
endef

$(foreach level,$(FILL_LEVELS),$(eval $(call fill_clock_rules,$(level))))

# The data variant takes its clock nets from the extraction without fill, and the clock variant
# from the one with it.
# fill_splice_rules: LEVEL, CORNER, VARIANT, SIDE THAT THE CLOCK NETS COME FROM
define fill_splice_rules
$(call fill_spef,$(3),$(1),$(2)): $(call fill_spef,all,$(1),$(2)) $(call fill_spef,none,$(1),$(2)) \
  $(FILL_TIMING)/$(1).clock_nets scripts/splice_spef.py
	@mkdir -p $$(@D)
	@python3 scripts/splice_spef.py --filled $(call fill_spef,all,$(1),$(2)) --bare $(call fill_spef,none,$(1),$(2)) \
	  --clock-nets $(FILL_TIMING)/$(1).clock_nets --clock-from $(4) --out $$@.part
	@mv $$@.part $$@
endef

$(foreach level,$(FILL_LEVELS),$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_splice_rules,$(level),$(corner),data,bare))))
$(foreach level,$(FILL_LEVELS),$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_splice_rules,$(level),$(corner),clock,filled))))

# each level alone
# fill_level_rules: VARIANT, LEVEL, MODE, CORNER
define fill_level_rules
$(FILL_TIMING)/level/$(1)/$(2)_$(3)_$(4).txt: $(call fill_spef,$(1),$(2),$(4)) $(FILL_DEF_$(2)) constraints/$(2).$(3).sdc \
  scripts/fill_timing.tcl $(filter-out $(KIT_LEF),$(FILL_LEF_$(2))) $(FILL_LIB_$(2)_$(4))
	@mkdir -p $$(@D)
	@$(call fill_session,$(2),$(3),$(4),$$<) FILL_RESULT=$$@.part \
	  $(PNR_SESSION) scripts/fill_timing.tcl > $(FILL_TIMING)/level/$(1)/$(2)_$(3)_$(4).log 2>&1 \
	  || { grep 'FILL TIMING ERROR' $(FILL_TIMING)/level/$(1)/$(2)_$(3)_$(4).log || tail -5 $(FILL_TIMING)/level/$(1)/$(2)_$(3)_$(4).log; exit 1; }
	@mv $$@.part $$@
endef

$(foreach variant,$(FILL_VARIANTS),$(foreach level,$(FILL_LEVELS),$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
  $(eval $(call fill_level_rules,$(variant),$(level),$(mode),$(corner)))))))

# Flat, in the flat-timing check's own session on the final netlists, with each variant's
# extractions in place of the hand-off ones.
# fill_flat_rules: VARIANT, MODE, CORNER
define fill_flat_rules
$(FILL_TIMING)/flat/$(1)/$(2)_$(3).txt: CHECK_PARASITICS := extracted
$(FILL_TIMING)/flat/$(1)/$(2)_$(3).txt: CHECK_CLOCKS := propagated
$(FILL_TIMING)/flat/$(1)/$(2)_$(3).txt: CHECK_NETLISTS := $(CHECKS)/final
$(FILL_TIMING)/flat/$(1)/$(2)_$(3).txt: FLAT_SPEF_vdec_$(3) := $(call fill_spef,$(1),vdec,$(3))
$(FILL_TIMING)/flat/$(1)/$(2)_$(3).txt: FLAT_SPEF_vdec_channel_$(3) := $(call fill_spef,$(1),vdec_channel,$(3))
$(FILL_TIMING)/flat/$(1)/$(2)_$(3).txt: $(FILL_NETLISTS) $(call fill_spef,$(1),vdec,$(3)) $(call fill_spef,$(1),vdec_channel,$(3)) \
  constraints/vdec.$(2).sdc constraints/budget.tcl scripts/flat_timing.tcl
	@mkdir -p $$(@D)
	@env -u SDC_SCAN_FREE $$(call flat_session,$(2),$(3),$$@.part) > $(FILL_TIMING)/flat/$(1)/$(2)_$(3).log 2>&1 \
	  || { grep 'FLAT TIMING ERROR' $(FILL_TIMING)/flat/$(1)/$(2)_$(3).log || tail -5 $(FILL_TIMING)/flat/$(1)/$(2)_$(3).log; exit 1; }
	@mv $$@.part $$@
endef

$(foreach variant,$(FILL_VARIANTS),$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
  $(eval $(call fill_flat_rules,$(variant),$(mode),$(corner))))))

# table and verdict
FILL_RUNS := $(foreach mode,$(FILL_MODES),$(FILL_CORNERS:%=$(mode):%))
FILL_LOGS = $(foreach level,$(FILL_LEVELS),$(level)=$(FILL_TIMING)/spef/all/$(level)/extract.log$(comma)$(FILL_TIMING)/spef/none/$(level)/extract.log)
FILL_LEVEL_RESULTS := $(foreach variant,$(FILL_VARIANTS),$(foreach level,$(FILL_LEVELS),$(foreach run,$(FILL_RUNS),\
  $(variant):$(level):$(run)=$(FILL_TIMING)/level/$(variant)/$(level)_$(subst :,_,$(run)).txt)))
FILL_FLAT_RESULTS := $(foreach variant,$(FILL_VARIANTS),$(foreach run,$(FILL_RUNS),\
  $(variant):$(run)=$(FILL_TIMING)/flat/$(variant)/$(subst :,_,$(run)).txt))
fill_files = $(foreach item,$(1),$(word 2,$(subst =, ,$(item))))

# fill_table: TABLE, FILL LOGS, LEVEL RESULTS
fill_table = python3 scripts/fill_timing_table.py --table $(1) $(addprefix --sram-slew-limit ,$(FILL_SRAM_SLEW)) $(addprefix --fill ,$(2)) \
  $(addprefix --level ,$(3)) $(addprefix --flat ,$(FILL_FLAT_RESULTS))

fill-timing: $(call fill_files,$(FILL_LEVEL_RESULTS) $(FILL_FLAT_RESULTS)) scripts/fill_timing_table.py
	@$(call fill_table,$(FILL_TIMING)/fill_timing.txt,$(FILL_LOGS),$(FILL_LEVEL_RESULTS))

# The check must fail on a top SPEF without one of its clock nets, on a partition DEF without fill
# handed in as filled, on a level result without its hold slack, and on a FIFO SRAM pin over its
# slew limit, each for its own reason.
FILL_BAD := $(FILL_TIMING)/bad
FILL_BAD_CLOCK = $$(grep -v -m1 '\\' $(FILL_TIMING)/vdec.clock_nets)
FILL_BAD_RESULT := $(FILL_TIMING)/level/none/vdec_channel_func_fast.txt
FILL_BAD_SRAM := $(FILL_TIMING)/level/all/vdec_func_slow.txt

fill-timing-selftest: $(call fill_files,$(FILL_LEVEL_RESULTS) $(FILL_FLAT_RESULTS)) $(FILL_TIMING)/vdec.clock_nets scripts/fill_timing_table.py
	@rm -rf $(FILL_BAD) && mkdir -p $(FILL_BAD)/spef
	clock=$(FILL_BAD_CLOCK); key=$$(awk -v name="$$clock" '$$1 == "*PORTS" { exit } $$2 == name { print $$1; exit }' \
	  $(call fill_spef,all,vdec,slow)); test -n "$$key" && \
	  awk -v key="$$key" '$$1 == "*D_NET" { skip = ($$2 == key) } !skip { print } $$1 == "*END" { skip = 0 }' \
	  $(call fill_spef,all,vdec,slow) > $(FILL_BAD)/vdec_slow.spef
	@if python3 scripts/splice_spef.py --filled $(FILL_BAD)/vdec_slow.spef --bare $(call fill_spef,none,vdec,slow) \
	  --clock-nets $(FILL_TIMING)/vdec.clock_nets --clock-from bare --out $(FILL_BAD)/spliced.spef > $(FILL_BAD)/splice.log 2>&1; then \
	  echo "fill-timing-selftest: FAIL, the splice took a top SPEF without the clock net $(FILL_BAD_CLOCK)"; exit 1; fi
	@grep -F "clock net $(FILL_BAD_CLOCK) has no parasitics in $(FILL_BAD)/vdec_slow.spef" $(FILL_BAD)/splice.log \
	  || { echo "fill-timing-selftest: FAIL, the splice stopped for another reason"; cat $(FILL_BAD)/splice.log; exit 1; }

	sed '/^FILLS [0-9]/,/^END FILLS/d' $(FILL_DEF_vdec_channel) > $(FILL_BAD)/vdec_channel.def
	FILL_COUNTED=1 LEVEL=vdec_channel VIEWS=$(FILL_BAD)/spef DEF=$(FILL_BAD)/vdec_channel.def LEF_FILES="$(FILL_LEF_vdec_channel)" \
	  $(EXTRACTOR) flow/views/extract.tcl > $(FILL_BAD)/extract.log 2>&1 || { tail -5 $(FILL_BAD)/extract.log; exit 1; }
	@if $(call fill_table,$(FILL_BAD)/unfilled.txt,$(subst $(FILL_TIMING)/spef/all/vdec_channel/extract.log,$(FILL_BAD)/extract.log,$(FILL_LOGS)),$(FILL_LEVEL_RESULTS)) \
	  > /dev/null; then echo "fill-timing-selftest: FAIL, the check passed a partition DEF without fill"; exit 1; fi
	@grep -x "fault: vdec_channel: no fill counted, the DEF holds none ($(FILL_BAD)/extract.log)" $(FILL_BAD)/unfilled.txt \
	  || { echo "fill-timing-selftest: FAIL, the DEF without fill failed for another reason"; tail -5 $(FILL_BAD)/unfilled.txt; exit 1; }

	grep -v '^slack hold' $(FILL_BAD_RESULT) > $(FILL_BAD)/result.txt
	@if $(call fill_table,$(FILL_BAD)/unread.txt,$(FILL_LOGS),$(subst $(FILL_BAD_RESULT),$(FILL_BAD)/result.txt,$(FILL_LEVEL_RESULTS))) \
	  > /dev/null; then echo "fill-timing-selftest: FAIL, the check passed a result without its hold slack"; exit 1; fi
	@grep -x "fault: $(FILL_BAD)/result.txt: no hold slack" $(FILL_BAD)/unread.txt \
	  || { echo "fill-timing-selftest: FAIL, the result without hold slack failed for another reason"; tail -5 $(FILL_BAD)/unread.txt; exit 1; }
	sed -E 's/^(macro u_fifo3\S* hold \S+ slew) \S+/\1 0.9000/' $(FILL_BAD_SRAM) > $(FILL_BAD)/sram.txt
	@if $(call fill_table,$(FILL_BAD)/sram_table.txt,$(FILL_LOGS),$(subst $(FILL_BAD_SRAM),$(FILL_BAD)/sram.txt,$(FILL_LEVEL_RESULTS))) \
	  > /dev/null; then echo "fill-timing-selftest: FAIL, the check passed an SRAM pin over its slew limit"; exit 1; fi
	@grep -E "^fault: u_fifo3\S* in vdec, func at slow: hold \S+ ns, slew 0.900 ns" $(FILL_BAD)/sram_table.txt \
	  || { echo "fill-timing-selftest: FAIL, the SRAM slew failed for another reason"; tail -5 $(FILL_BAD)/sram_table.txt; exit 1; }
	@echo "fill-timing-selftest: passed, a missing clock net, a DEF without fill, a result without hold slack and an SRAM pin over its slew limit each fail the check"

# The ECO's own extraction of each level's filled database, with the fill and without: make eco-fill-cap
ECO_FILL_CAP := build/checks/eco_fill_cap

define eco_fill_cap_rules
$(ECO_FILL_CAP)/$(1).txt: $(PNR_BUILD)/$(1)/7_fill.odb scripts/eco_fill_cap.tcl scripts/spef_cap.py
	@mkdir -p $(ECO_FILL_CAP)/$(1)
	@FILL_DB=$(PNR_BUILD)/$(1)/7_fill.odb OUT=$(ECO_FILL_CAP)/$(1) $(2) \
	  $(PNR_SESSION) scripts/eco_fill_cap.tcl > $(ECO_FILL_CAP)/$(1)/extract.log 2>&1 \
	  || { grep 'ECO FILL CAP ERROR' $(ECO_FILL_CAP)/$(1)/extract.log || tail -5 $(ECO_FILL_CAP)/$(1)/extract.log; exit 1; }
	@python3 scripts/spef_cap.py $(ECO_FILL_CAP)/$(1)/bare.spef $(ECO_FILL_CAP)/$(1)/filled.spef > $$@.part
	@mv $$@.part $$@
endef

$(eval $(call eco_fill_cap_rules,vdec_channel,))
$(eval $(call eco_fill_cap_rules,vdec,PARTITION_LEF=$(CHECK_PARTITION_LEF)))

.PHONY: eco-fill-cap
eco-fill-cap: $(ECO_FILL_CAP)/vdec_channel.txt $(ECO_FILL_CAP)/vdec.txt
	@for level in vdec_channel vdec; do echo "$$level:"; cat $(ECO_FILL_CAP)/$$level.txt; done
