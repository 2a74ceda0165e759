# Checks of our own beside the sign-off command: four-state reset runs, scan shift, flat timing
# and the main bench over seeds

CHECKS := build/checks
CHECKS_THREADS ?= 4
CHECK_TIMEOUT ?= 900

# placed: checkpoints of the placement stage with estimated parasitics and ideal clocks
# final:  routed databases with extracted parasitics and the clock tree
CHECK_STAGE ?= placed

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_PARTITION_LEF ?= build/pnr/vdec_channel/vdec_channel.lef
CHECK_PARTITION_LIB ?= build/pnr/vdec_channel/vdec_channel_slow.lib

SIM = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed 1 -nospecify
PNR_SESSION = laypnr -no_init -no_splash -exit -threads $(CHECKS_THREADS)

check_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

.PHONY: checks checks-selftest fourstate fourstate-selftest scan-shift scan-shift-selftest flat-timing flat-timing-selftest

checks: fourstate scan-shift flat-timing

# one run at a time, each within the thread count
.NOTPARALLEL: checks checks-selftest fourstate scan-shift flat-timing
checks-selftest: fourstate-selftest scan-shift-selftest flat-timing-selftest

# -----------------------------------------------------------------------------------------------
# four-state reset runs, RTL and synthesized netlists

# sim_run: NAME, TOP, FILES, PLUSARGS, PASS LINE; one shell command that fails unless the run exits 0
# and prints its pass line
sim_run = mkdir -p $(dir $(1)) && printf '%s\n' $(3) > $(1).f && start=$$(date +%s) && \
  { timeout $(CHECK_TIMEOUT) $(SIM) -f $(1).f --top $(2) $(4) > $(1).log 2>&1; status=$$?; \
    echo "$(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s" >> $(1).log; \
    grep -E '^(unknown|no acknowledge|only|chain|FOURSTATE|SCAN|ERROR)|exit [0-9]+ after' $(1).log | head -40; \
    test $$status -eq 0 && grep -q '^$(5)' $(1).log; }

fourstate_files = +define+FUNCTIONAL $(KIT_CELL_MODELS) $(SRAM_MODELS) $(2) tests/fourstate/video_source.sv tests/fourstate/$(1)_fourstate_tb.sv

FOURSTATE_RUNS := rtl-vdec_channel rtl-vdec synth-vdec_channel synth-vdec
fourstate: $(addprefix fourstate-,$(FOURSTATE_RUNS))
.PHONY: $(addprefix fourstate-,$(FOURSTATE_RUNS))

fourstate-rtl-vdec_channel:
	@$(call sim_run,$(CHECKS)/fourstate/rtl-vdec_channel,vdec_channel_fourstate_tb,$(call fourstate_files,vdec_channel,$(call check_rtl,vdec_channel)),,FOURSTATE PASS)

fourstate-rtl-vdec:
	@$(call sim_run,$(CHECKS)/fourstate/rtl-vdec,vdec_fourstate_tb,$(call fourstate_files,vdec,$(call check_rtl,vdec)),,FOURSTATE PASS)

fourstate-synth-vdec_channel: build/vdec_channel/synth.v
	@$(call sim_run,$(CHECKS)/fourstate/synth-vdec_channel,vdec_channel_fourstate_tb,$(call fourstate_files,vdec_channel,$^),,FOURSTATE PASS)

fourstate-synth-vdec: build/vdec_channel/synth.v build/vdec/synth.v
	@$(call sim_run,$(CHECKS)/fourstate/synth-vdec,vdec_fourstate_tb,$(call fourstate_files,vdec,$^),,FOURSTATE PASS)

# The RTL copy without the reset of out_sol must fail, and fail on out_sol.
FOURSTATE_BAD := $(CHECKS)/fourstate/bad
fourstate-selftest:
	@rm -rf $(FOURSTATE_BAD) && mkdir -p $(FOURSTATE_BAD) && cp -r rtl $(FOURSTATE_BAD)/
	patch -p1 -d $(FOURSTATE_BAD) < tests/fourstate/out_sol_no_reset.patch
	@if $(call sim_run,$(FOURSTATE_BAD)/rtl-vdec,vdec_fourstate_tb,$(call fourstate_files,vdec,$(addprefix $(FOURSTATE_BAD)/,$(call check_rtl,vdec))),,FOURSTATE PASS); then \
	  echo "fourstate-selftest: FAIL, the check passed an RTL without the reset of out_sol"; exit 1; fi
	@grep -q '^unknown out_sol' $(FOURSTATE_BAD)/rtl-vdec.log && grep -q 'FOURSTATE FAIL' $(FOURSTATE_BAD)/rtl-vdec.log \
	  || { echo "fourstate-selftest: FAIL, the run failed for another reason"; exit 1; }
	@echo "fourstate-selftest: passed, the check fails on out_sol without its reset"

# -----------------------------------------------------------------------------------------------
# netlists and parasitics of the checkpoint under test

ifeq ($(CHECK_STAGE),final)
check_results = build/$(1)
check_checkpoint = final
CHECK_PARASITICS := extracted
CHECK_CLOCKS := propagated
# the hand-off extraction, the same as the sign-off command's
final_spef = $(VIEWS)/$(1)/$(1)_$(3).spef
FLAT_SPEF_vdec_channel_slow ?= $(call final_spef,vdec_channel,slow_1p08V_125C,slow)
FLAT_SPEF_vdec_channel_fast ?= $(call final_spef,vdec_channel,fast_1p32V_m40C,fast)
FLAT_SPEF_vdec_slow ?= $(call final_spef,vdec,slow_1p08V_125C,slow)
FLAT_SPEF_vdec_fast ?= $(call final_spef,vdec,fast_1p32V_m40C,fast)
else
check_results = build/pnr/$(1)
check_checkpoint = 4_place
CHECK_PARASITICS := estimate
CHECK_CLOCKS := ideal
FLAT_SPEF_vdec_channel_slow ?= $(CHECKS)/placed/vdec_channel.spef
FLAT_SPEF_vdec_channel_fast ?= $(CHECKS)/placed/vdec_channel.spef
FLAT_SPEF_vdec_slow ?= $(CHECKS)/placed/vdec.spef
FLAT_SPEF_vdec_fast ?= $(CHECKS)/placed/vdec.spef
endif
CHECK_NETLISTS := $(CHECKS)/$(CHECK_STAGE)

# The functional constraints are read with the scan pins free, as layout reads them, so that the
# estimate covers the scan nets too.
define check_netlist_rules
$(CHECK_NETLISTS)/$(1).v $(if $(filter placed,$(CHECK_STAGE)),$(CHECK_NETLISTS)/$(1).spef) &: \
  $(call check_results,$(1))/$(call check_checkpoint,$(1)).odb scripts/write_netlist.tcl $(2)
	@mkdir -p $$(@D)
	SDC_SCAN_FREE=1 STAGE=$(call check_checkpoint,$(1)) LEVEL=$(1) RESULTS=$(call check_results,$(1)) \
	  SDC=constraints/$(1).func.sdc PARTITION_LEF=$(CHECK_PARTITION_LEF) PARTITION_LIB=$(CHECK_PARTITION_LIB) \
	  NETLIST_OUT=$$@ SPEF_OUT=$(if $(filter placed,$(CHECK_STAGE)),$(CHECK_NETLISTS)/$(1).spef) \
	  $(PNR_SESSION) scripts/write_netlist.tcl > $(CHECK_NETLISTS)/$(1).log 2>&1 || { tail -20 $(CHECK_NETLISTS)/$(1).log; exit 1; }
endef

$(eval $(call check_netlist_rules,vdec_channel,))
$(eval $(call check_netlist_rules,vdec,$(CHECK_PARTITION_LEF)))

# -----------------------------------------------------------------------------------------------
# scan shift through every chain, with cells modelled from Liberty

# The clock gate is written by hand, since Liberty has no function for it.
SCAN_CELLS := $(CHECKS)/scan/cells.v
$(SCAN_CELLS):
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

scan_files = +define+FUNCTIONAL $(SCAN_CELLS) tests/scan/sg13g2_slgcp_1.v $(SRAM_MODELS) $(1) \
  tests/scan/scan_checker.sv tests/scan/$(2)_scan_tb.sv
scan_pin := '\.SCD('
scan_flops = $$(( $(foreach netlist,$(1),$$(grep -c $(scan_pin) $(netlist)) +) 0 ))

scan-shift: scan-shift-vdec_channel scan-shift-vdec
.PHONY: scan-shift-vdec_channel scan-shift-vdec

scan-shift-vdec_channel: $(CHECK_NETLISTS)/vdec_channel.v $(SCAN_CELLS) tests/scan/sg13g2_slgcp_1.v
	@$(call sim_run,$(CHECKS)/scan/$(CHECK_STAGE)-vdec_channel,vdec_channel_scan_tb,$(call scan_files,$<,vdec_channel),+flops=$(call scan_flops,$<),SCAN PASS)

scan-shift-vdec: $(CHECK_NETLISTS)/vdec_channel.v $(CHECK_NETLISTS)/vdec.v $(SCAN_CELLS) tests/scan/sg13g2_slgcp_1.v
	@$(call sim_run,$(CHECKS)/scan/$(CHECK_STAGE)-vdec,vdec_scan_tb,$(call scan_files,$(wordlist 1,2,$^),vdec),+flops=$(call scan_flops,$< $< $< $< $(word 2,$^)),SCAN PASS)

# A partition netlist with the scan input of its 100th chained flop tied low must fail.
SCAN_BAD := $(CHECKS)/scan/bad
scan-shift-selftest: $(CHECK_NETLISTS)/vdec_channel.v $(SCAN_CELLS)
	@mkdir -p $(SCAN_BAD)
	python3 scripts/cut_scan_link.py $< $(SCAN_BAD)/vdec_channel.v 100
	@if $(call sim_run,$(SCAN_BAD)/vdec_channel,vdec_channel_scan_tb,$(call scan_files,$(SCAN_BAD)/vdec_channel.v,vdec_channel),+flops=$(call scan_flops,$<),SCAN PASS); then \
	  echo "scan-shift-selftest: FAIL, the check passed a netlist with a cut chain"; exit 1; fi
	@grep -q 'SCAN FAIL' $(SCAN_BAD)/vdec_channel.log || { echo "scan-shift-selftest: FAIL, the run failed for another reason"; exit 1; }
	@echo "scan-shift-selftest: passed, the check fails on a cut chain"

# -----------------------------------------------------------------------------------------------
# flat timing of the top with its four partition instances

FLAT := $(CHECKS)/flat-$(CHECK_STAGE)
FLAT_MAX_INSERTION_NS := 5.1
FLAT_MAX_SKEW_NS := 0.8
FLAT_RUNS := func:slow func:fast shift:slow shift:fast

# flat_session: MODE, CORNER, RESULT, and for the self-test another partition netlist or top SPEF
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_RESULT=$(3) FLAT_SDC=constraints/vdec.$(1).sdc \
  FLAT_PARASITICS=$(CHECK_PARASITICS) FLAT_CLOCKS=$(CHECK_CLOCKS) \
  FLAT_TOP_NETLIST=$(CHECK_NETLISTS)/vdec.v FLAT_PARTITION_NETLIST=$(or $(4),$(CHECK_NETLISTS)/vdec_channel.v) \
  FLAT_TOP_SPEF=$(or $(5),$(FLAT_SPEF_vdec_$(2))) FLAT_PARTITION_SPEF=$(FLAT_SPEF_vdec_channel_$(2)) \
  $(PNR_SESSION) scripts/flat_timing.tcl

define flat_rules
$(FLAT)/$(1)_$(2).txt: $(CHECK_NETLISTS)/vdec.v $(CHECK_NETLISTS)/vdec_channel.v $(FLAT_SPEF_vdec_$(2)) \
  $(FLAT_SPEF_vdec_channel_$(2)) constraints/vdec.$(1).sdc constraints/budget.tcl scripts/flat_timing.tcl
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); env -u SDC_SCAN_FREE $$(call flat_session,$(1),$(2),$$@.part) > $(FLAT)/$(1)_$(2).log 2>&1; status=$$$$?; \
	  echo "flat timing $(1) $(2): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" | tee -a $(FLAT)/$(1)_$(2).log; \
	  grep 'FLAT TIMING ERROR' $(FLAT)/$(1)_$(2).log; test $$$$status -eq 0
	@mv $$@.part $$@
endef

$(foreach run,$(FLAT_RUNS),$(eval $(call flat_rules,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))))))

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(subst :,_,$(run)).txt) scripts/flat_timing_table.py
	python3 scripts/flat_timing_table.py --table $(FLAT)/flat_timing.txt --gates $(FLAT)/gate_enables.txt \
	  --max-insertion $(FLAT_MAX_INSERTION_NS) --max-skew $(FLAT_MAX_SKEW_NS) \
	  $(foreach run,$(FLAT_RUNS),$(run)=$(FLAT)/$(subst :,_,$(run)).txt)

# A missing top SPEF, and a partition netlist that is not the partition, must both stop the run.
FLAT_BAD := $(CHECKS)/flat-bad
flat-timing-selftest: $(CHECK_NETLISTS)/vdec.v $(CHECK_NETLISTS)/vdec_channel.v $(FLAT_SPEF_vdec_channel_slow)
	@mkdir -p $(FLAT_BAD)
	@if env -u SDC_SCAN_FREE $(call flat_session,func,slow,$(FLAT_BAD)/spef.txt,,$(FLAT_BAD)/missing.spef) > $(FLAT_BAD)/spef.log 2>&1; then \
	  echo "flat-timing-selftest: FAIL, the run passed without the top's parasitics"; exit 1; fi
	@grep 'FLAT TIMING ERROR' $(FLAT_BAD)/spef.log || { echo "flat-timing-selftest: FAIL, no error for the missing SPEF"; exit 1; }
	@if env -u SDC_SCAN_FREE $(call flat_session,func,slow,$(FLAT_BAD)/link.txt,$(CHECK_NETLISTS)/vdec.v) > $(FLAT_BAD)/link.log 2>&1; then \
	  echo "flat-timing-selftest: FAIL, the run passed with no partition netlist to link"; exit 1; fi
	@grep 'FLAT TIMING ERROR' $(FLAT_BAD)/link.log || { echo "flat-timing-selftest: FAIL, no error for the unlinked netlist"; exit 1; }
	@echo "flat-timing-selftest: passed, a missing SPEF and an unlinked netlist both stop the run"

# -----------------------------------------------------------------------------------------------
# every run of the main bench over several seeds, on the RTL

BENCH_SEEDS ?= 1 2 3 4 5 6 7 8
BENCH_RUNS ?= $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/vdec_channel.json'))['bench']['plusargs']))")
BENCH_JOBS ?= 4
SEEDS := $(CHECKS)/seeds
bench_files = +define+FUNCTIONAL $(KIT_CELL_MODELS) $(SRAM_MODELS) $(call check_rtl,vdec) tb/vdec_tb.sv

# one simulator process per run, each on one thread; a run passes on BENCH PASS without BENCH FAIL
.PHONY: bench-seeds
bench-seeds:
	@rm -rf $(SEEDS) && mkdir -p $(SEEDS) && printf '%s\n' $(bench_files) > $(SEEDS)/bench.f
	@for seed in $(BENCH_SEEDS); do for run in $(BENCH_RUNS); do echo $$run $$seed; done; done | \
	  xargs -P $(BENCH_JOBS) -n 2 sh -c 'log=$(SEEDS)/$$0.$$1.log; \
	    timeout $(CHECK_TIMEOUT) poppy sim --threads 1 --build-threads 1 --seed 1 -nospecify --cache $(SEEDS)/cache \
	      -f $(SEEDS)/bench.f --top vdec_tb +test=$$0 +seed=$$1 +period_ns=6.6138 > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "$$0 $$1 pass"; \
	    else echo "$$0 $$1 FAIL: $$(grep -m1 "BENCH FAIL" $$log || tail -1 $$log)"; fi' > $(SEEDS)/results.txt
	@python3 -c "import sys; rows = [l.split(None, 2) for l in open('$(SEEDS)/results.txt')]; \
	  seeds = sorted({int(r[1]) for r in rows}); runs = sorted({r[0] for r in rows}); \
	  verdict = {(r[0], int(r[1])): r[2].strip() for r in rows}; \
	  print('run'.ljust(10) + ''.join(f'{s:>6}' for s in seeds)); \
	  [print(run.ljust(10) + ''.join(f'{verdict[run, s][:4]:>6}' for s in seeds)) for run in runs]" | tee $(SEEDS)/table.txt
	@grep FAIL $(SEEDS)/results.txt | sort -k2,2n -k1,1; \
	  total=$$(wc -l < $(SEEDS)/results.txt); failed=$$(grep -c FAIL $(SEEDS)/results.txt); \
	  echo "bench-seeds: $$((total - failed)) passed, $$failed failed"
	@python3 -c "import sys; rows = [l.split(None, 2) for l in open('$(SEEDS)/results.txt')]; \
	  runs = sorted({r[0] for r in rows}); \
	  bad = {run: sorted((int(r[1]), r[2].strip()) for r in rows if r[0] == run and r[2].startswith('FAIL')) for run in runs}; \
	  [print(f'FAIL {run}: seeds {\" \".join(str(s) for s, _ in bad[run])} failed, first {bad[run][0][1]}' if bad[run] \
	    else f'pass {run}: every seed passed') for run in runs]; \
	  failed = sum(1 for run in runs if bad[run]); \
	  print(f'bench-seeds: {failed} of {len(runs)} results failed'); sys.exit(1 if failed or not runs else 0)"
