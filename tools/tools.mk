# Synthesis and equivalence rules, included by the root Makefile

SYNTH_THREADS ?= 4
EQ_THREADS ?= 4

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
CHANNEL_RTL := $(call design_files,vdec_channel)
TOP_RTL := $(call design_files,vdec)

.PHONY: synth equiv equiv-vdec_channel equiv-vdec

synth: build/vdec_channel/synth.v build/vdec/synth.v

# partition
build/vdec_channel/synth.v: tools/synth.tcl designs/vdec_channel.json constraints/vdec_channel.func.sdc constraints/budget.tcl $(CHANNEL_RTL)
	@mkdir -p $(@D)
	SDC_SCAN_FREE=1 SYNTH_THREADS=$(SYNTH_THREADS) \
	    gatesyn tools/synth.tcl vdec_channel $(@D) $(CHANNEL_RTL) >$(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_counts.txt

# top, with the hardened partition left as a black box
build/vdec/synth.v: tools/synth.tcl designs/vdec.json constraints/vdec.func.sdc $(TOP_RTL)
	@mkdir -p $(@D)
	SDC_SCAN_FREE=1 SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOX=vdec_channel \
	    gatesyn tools/synth.tcl vdec $(@D) $(TOP_RTL) >$(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_counts.txt

# equivalence of a level's netlist with its RTL; EQ_NETLIST picks a later netlist
equiv: equiv-vdec_channel equiv-vdec

equiv-vdec_channel: EQ_NETLIST ?= build/vdec_channel/synth.v
equiv-vdec_channel: build/vdec_channel/synth.v
	EQ_THREADS=$(EQ_THREADS) tclsh tools/equiv.tcl vdec_channel $(EQ_NETLIST)

equiv-vdec: EQ_NETLIST ?= build/vdec/synth.v
equiv-vdec: build/vdec/synth.v
	EQ_THREADS=$(EQ_THREADS) tclsh tools/equiv.tcl vdec $(EQ_NETLIST)
