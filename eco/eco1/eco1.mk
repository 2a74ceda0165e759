# Functional ECO 1 (design plan, section Functional ECO 1): the equalizer's moves near the target
#
# Release 1.3 stays as make builds it. The ECO's RTL, specification, cycle model and bench are a
# patched copy in its own tree, and every later output of the ECO lives beside it.

ECO1_PATCH_DESIGN := eco/eco1/design.patch
ECO1_PATCH_BENCH := eco/eco1/bench.patch
ECO1_COPIED := rtl tb doc model
ECO1_RELEASED := $(shell git ls-files $(ECO1_COPIED) 2>/dev/null)

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# The bench patch may only add lines to the released benches, and the design patch leaves them alone.
ECO1_ADDITIVE := $(PYTHON_EXE) scripts/check_additive_patch.py

$(ECO1_SRC)/applied: $(ECO1_PATCH_DESIGN) $(wildcard $(ECO1_PATCH_BENCH)) $(ECO1_RELEASED) scripts/check_additive_patch.py
	$(if $(wildcard $(ECO1_PATCH_BENCH)),$(ECO1_ADDITIVE) $(ECO1_PATCH_BENCH))
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO1_PATCH_DESIGN)
	@diff -r tb $(ECO1_SRC)/tb || { echo "eco1-src: $(ECO1_PATCH_DESIGN) changes a bench"; exit 1; }
	$(if $(wildcard $(ECO1_PATCH_BENCH)),patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO1_PATCH_BENCH))
	touch $@

# The check must refuse a patch that widens a released tolerance, and pass the ECO's bench patch.
# ECO1_ADDITIVE_GOOD names another additive patch while the bench patch is not written.
ECO1_ADDITIVE_OUT := $(ECO1)/additive
ECO1_ADDITIVE_BAD := tests/eco1/changed_line.patch
ECO1_ADDITIVE_GOOD ?= $(ECO1_PATCH_BENCH)

.PHONY: eco1-additive-selftest
eco1-additive-selftest: scripts/check_additive_patch.py $(ECO1_ADDITIVE_BAD)
	@mkdir -p $(ECO1_ADDITIVE_OUT)
	@if $(ECO1_ADDITIVE) $(ECO1_ADDITIVE_BAD) > $(ECO1_ADDITIVE_OUT)/bad.txt 2>&1; then \
	  echo "eco1-additive-selftest: FAIL, the check passed $(ECO1_ADDITIVE_BAD)"; exit 1; fi
	@grep '^tb/vdec_tb.sv:740: released line changed' $(ECO1_ADDITIVE_OUT)/bad.txt \
	  || { echo "eco1-additive-selftest: FAIL, $(ECO1_ADDITIVE_BAD) failed for another reason"; cat $(ECO1_ADDITIVE_OUT)/bad.txt; exit 1; }
	@$(ECO1_ADDITIVE) $(ECO1_ADDITIVE_GOOD) > $(ECO1_ADDITIVE_OUT)/good.txt 2>&1 \
	  || { echo "eco1-additive-selftest: FAIL, the check refused $(ECO1_ADDITIVE_GOOD)"; cat $(ECO1_ADDITIVE_OUT)/good.txt; exit 1; }
	@cat $(ECO1_ADDITIVE_OUT)/good.txt
	@echo "eco1-additive-selftest: passed, the check fails on a changed released line and passes $(ECO1_ADDITIVE_GOOD)"

# the ECO's bench runs on both RTLs, and the equalizer's trace for the cycle model
include tools/eco1.mk

# views of the ECO's partition, the top GDS around them, and the checks on both
include eco/eco1/views.mk

# the ECO on release 1.3's partition database
include eco/eco1/layout.mk

# The top's layout stays release 1.3's. The ECO's tree holds a copy of it, so that the top's
# [frozen] table compares two files: release 1.3's DEF as the start and this one as the result.
$(ECO1)/vdec/final.def: build/vdec/final.def
	@mkdir -p $(@D)
	cp $< $@

eco1-views: $(ECO1)/vdec/final.def

# The top's pins, outline, placement and base layers, which its [frozen] table cannot hold: the
# ECO's top DEF equals release 1.3's. The self-test moves one placed cell in a copy.
ECO1_TOP_SAME = cmp build/vdec/final.def $(1)

.PHONY: eco1-top-unchanged eco1-top-unchanged-selftest
eco1-top-unchanged: $(ECO1)/vdec/final.def build/vdec/final.def
	$(call ECO1_TOP_SAME,$(ECO1)/vdec/final.def)
	@echo "eco1-top-unchanged: the ECO's top DEF equals release 1.3's"

eco1-top-unchanged-selftest: $(ECO1)/vdec/final.def
	@mkdir -p $(ECO1)/top-bad
	awk '!done && / PLACED \( [0-9]+ [0-9]+ \)/ { sub(/ PLACED \( [0-9]+/, " PLACED ( 480"); done = 1 } 1' \
	  $(ECO1)/vdec/final.def > $(ECO1)/top-bad/final.def
	@if $(call ECO1_TOP_SAME,$(ECO1)/top-bad/final.def); then \
	  echo "eco1-top-unchanged-selftest: FAIL, the moved cell went unseen"; exit 1; fi
	@echo "eco1-top-unchanged-selftest: passed, a copy with one cell moved differs from release 1.3's DEF"
