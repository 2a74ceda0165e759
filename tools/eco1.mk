# Simulator runs of functional ECO 1: the ECO's added bench runs on its patched copy and on release
# 1.3's RTL, and the equalizer's trace that the cycle model follows

ECO1_BENCH_OUT := $(ECO1)/bench
ECO1_BENCH_JOBS ?= 4
# bench:run[:step], for the top bench and the partition bench
ECO1_BENCH_RUNS ?= vdec_tb:eq_probe vdec_tb:eq_step:0 vdec_tb:eq_step:1 vdec_tb:eq_step:2 vdec_tb:eq_step:3 \
  vdec_tb:eq_sweep vdec_channel_tb:eq_step:0 vdec_channel_tb:eq_step:1 vdec_channel_tb:eq_step:2 \
  vdec_channel_tb:eq_step:3 vdec_channel_tb:eq_sweep
ECO1_TOP_FILES = $(call check_rtl,vdec)
ECO1_CHANNEL_FILES = $(call check_rtl,vdec_channel)

# eco1_bench_list: RTL ROOT, BENCH; the simulator's file list
eco1_bench_list = +define+FUNCTIONAL $(KIT_CELL_MODELS) $(SRAM_MODELS) \
  $(addprefix $(1)/,$(if $(filter vdec_tb,$(2)),$(ECO1_TOP_FILES),$(ECO1_CHANNEL_FILES))) $(ECO1_SRC)/tb/$(2).sv

# Every run on both RTLs, one simulator process and thread each. The table gives each run's verdict
# and its FIGURE lines on each, and the target fails unless every run passes on the ECO's RTL.
.PHONY: eco1-bench
eco1-bench: $(ECO1_SRC)/applied scripts/eco1_bench_table.py
	@rm -rf $(ECO1_BENCH_OUT) && mkdir -p $(ECO1_BENCH_OUT)
	@printf '%s\n' $(call eco1_bench_list,$(ECO1_SRC),vdec_tb) > $(ECO1_BENCH_OUT)/eco1.vdec_tb.f
	@printf '%s\n' $(call eco1_bench_list,.,vdec_tb) > $(ECO1_BENCH_OUT)/release.vdec_tb.f
	@printf '%s\n' $(call eco1_bench_list,$(ECO1_SRC),vdec_channel_tb) > $(ECO1_BENCH_OUT)/eco1.vdec_channel_tb.f
	@printf '%s\n' $(call eco1_bench_list,.,vdec_channel_tb) > $(ECO1_BENCH_OUT)/release.vdec_channel_tb.f
	@for rtl in eco1 release; do for run in $(ECO1_BENCH_RUNS); do echo $$rtl $$run; done; done | \
	  xargs -P $(ECO1_BENCH_JOBS) -n 2 sh -c 'bench=$${1%%:*}; rest=$${1#*:}; test=$${rest%%:*}; \
	    step=$$(test "$$rest" = "$$test" || echo "+eq_step=$${rest#*:}"); log=$(ECO1_BENCH_OUT)/$$0.$$(echo $$1 | tr : _).log; \
	    timeout $(CHECK_TIMEOUT) poppy sim --threads 1 --build-threads 1 --seed 1 -nospecify \
	      --cache $(ECO1_BENCH_OUT)/cache.$$0.$$(echo $$1 | tr : _) -f $(ECO1_BENCH_OUT)/$$0.$$bench.f --top $$bench \
	      +test=$$test $$step +seed=1 +period_ns=6.6138 > $$log 2>&1; echo "exit $$?" >> $$log'
	python3 scripts/eco1_bench_table.py --out $(ECO1_BENCH_OUT)/table.txt $(ECO1_BENCH_OUT) $(ECO1_BENCH_RUNS)

# The equalizer of u_chan0 traced in the probe run of the ECO's bench, seed 6, on both RTLs. The cycle
# model as released must follow release 1.3's trace, and the ECO's model (--near-wait) the ECO's.
ECO1_TRACE := $(ECO1)/trace
.PHONY: eq-trace
eq-trace: $(ECO1_SRC)/applied tests/trace/eq_trace.sv model/eq_cycle.py
	@mkdir -p $(ECO1_TRACE)
	printf '%s\n' $(call eco1_bench_list,$(ECO1_SRC),vdec_tb) tests/trace/eq_trace.sv > $(ECO1_TRACE)/eco1.f
	printf '%s\n' $(call eco1_bench_list,.,vdec_tb) tests/trace/eq_trace.sv > $(ECO1_TRACE)/release.f
	@for rtl in eco1 release; do \
	  timeout $(CHECK_TIMEOUT) poppy sim --threads 1 --build-threads $(CHECKS_THREADS) --seed 1 -nospecify \
	    --cache $(ECO1_TRACE)/cache.$$rtl -f $(ECO1_TRACE)/$$rtl.f --top vdec_tb --top eq_trace \
	    +test=eq_probe +seed=6 +period_ns=6.6138 +trace=$(ECO1_TRACE)/$$rtl.csv > $(ECO1_TRACE)/$$rtl.log 2>&1; \
	  echo "$$rtl: $$(grep -m1 'BENCH' $(ECO1_TRACE)/$$rtl.log)"; done
	python3 model/eq_cycle.py $(ECO1_TRACE)/release.csv --report $(ECO1_TRACE)/release.model.txt
	python3 $(ECO1_SRC)/model/eq_cycle.py $(ECO1_TRACE)/eco1.csv --near-wait --report $(ECO1_TRACE)/eco1.model.txt
	@if python3 model/eq_cycle.py $(ECO1_TRACE)/eco1.csv > $(ECO1_TRACE)/eco1.released-model.txt 2>&1; then \
	  echo "eq-trace: FAIL, the released model follows the ECO's RTL"; exit 1; fi
	@grep -m1 DEPARTURE $(ECO1_TRACE)/eco1.released-model.txt
	model/eq_cycle_selftest.sh $(ECO1_TRACE)/release.csv
	@echo "eq-trace: passed, each model follows its own RTL and the released model departs from the ECO's"
