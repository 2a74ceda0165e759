# Equalizer runs at every EQ_STEP, and the equalizer's trace for the cycle model

EQ_OUT := build/eq
EQ_BENCH_OUT := $(EQ_OUT)/bench
EQ_BENCH_JOBS ?= 4
# bench:run[:step], for the top bench and the partition bench
EQ_BENCH_RUNS ?= vdec_tb:eq_probe vdec_tb:eq_step:0 vdec_tb:eq_step:1 vdec_tb:eq_step:2 vdec_tb:eq_step:3 \
  vdec_tb:eq_sweep vdec_channel_tb:eq_step:0 vdec_channel_tb:eq_step:1 vdec_channel_tb:eq_step:2 \
  vdec_channel_tb:eq_step:3 vdec_channel_tb:eq_sweep

# eq_bench_list: BENCH; the simulator's file list
eq_bench_list = +define+FUNCTIONAL $(KIT_CELL_MODELS) $(SRAM_MODELS) \
  $(call check_rtl,$(if $(filter vdec_tb,$(1)),vdec,vdec_channel)) tb/$(1).sv

# Every run, one simulator process and thread each. The table gives each run's verdict and its
# FIGURE lines against their bounds, and the target fails unless every run passes.
.PHONY: eq-bench
eq-bench: scripts/eq_bench_table.py
	@rm -rf $(EQ_BENCH_OUT) && mkdir -p $(EQ_BENCH_OUT)
	@printf '%s\n' $(call eq_bench_list,vdec_tb) > $(EQ_BENCH_OUT)/vdec_tb.f
	@printf '%s\n' $(call eq_bench_list,vdec_channel_tb) > $(EQ_BENCH_OUT)/vdec_channel_tb.f
	@for run in $(EQ_BENCH_RUNS); do echo $$run; done | \
	  xargs -P $(EQ_BENCH_JOBS) -n 1 sh -c 'bench=$${0%%:*}; rest=$${0#*:}; test=$${rest%%:*}; \
	    step=$$(test "$$rest" = "$$test" || echo "+eq_step=$${rest#*:}"); name=$$(echo $$0 | tr : _); \
	    log=$(EQ_BENCH_OUT)/$$name.log; \
	    timeout $(CHECK_TIMEOUT) poppy sim --threads 1 --build-threads 1 --seed 1 -nospecify \
	      --cache $(EQ_BENCH_OUT)/cache.$$name -f $(EQ_BENCH_OUT)/$$bench.f --top $$bench \
	      +test=$$test $$step +seed=1 +period_ns=6.6138 > $$log 2>&1; echo "exit $$?" >> $$log'
	python3 scripts/eq_bench_table.py --out $(EQ_BENCH_OUT)/table.txt $(EQ_BENCH_OUT) $(EQ_BENCH_RUNS)

# The equalizer of u_chan0 traced in the probe run, seed 6. The cycle model with the moves held near
# the target (--near-wait) must follow it, and the model of the loop without that rule must depart.
EQ_TRACE := $(EQ_OUT)/trace
.PHONY: eq-trace
eq-trace: tests/trace/eq_trace.sv model/eq_cycle.py model/eq_cycle_selftest.sh
	@rm -rf $(EQ_TRACE) && mkdir -p $(EQ_TRACE)
	printf '%s\n' $(call eq_bench_list,vdec_tb) tests/trace/eq_trace.sv > $(EQ_TRACE)/rtl.f
	timeout $(CHECK_TIMEOUT) poppy sim --threads 1 --build-threads $(CHECKS_THREADS) --seed 1 -nospecify \
	  --cache $(EQ_TRACE)/cache -f $(EQ_TRACE)/rtl.f --top vdec_tb --top eq_trace \
	  +test=eq_probe +seed=6 +period_ns=6.6138 +trace=$(EQ_TRACE)/rtl.csv > $(EQ_TRACE)/rtl.log 2>&1 \
	  || { tail -5 $(EQ_TRACE)/rtl.log; exit 1; }
	@grep -m1 '^BENCH' $(EQ_TRACE)/rtl.log
	python3 model/eq_cycle.py $(EQ_TRACE)/rtl.csv --near-wait --report $(EQ_TRACE)/near_wait.model.txt
	@python3 model/eq_cycle.py $(EQ_TRACE)/rtl.csv > $(EQ_TRACE)/no_wait.model.txt 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -m1 DEPARTURE $(EQ_TRACE)/no_wait.model.txt; then \
	    echo "eq-trace: FAIL, the model without --near-wait gave exit $$status and no departure"; \
	    tail -3 $(EQ_TRACE)/no_wait.model.txt; exit 1; fi
	model/eq_cycle_selftest.sh $(EQ_TRACE)/rtl.csv --near-wait
	@echo "eq-trace: passed, the model with --near-wait follows the RTL and the model without it departs"

# The partition bench's equalizer runs at tap counts 4 to 16, clean and with noise, on a copy of the
# bench that sets the tap count and adds uniform noise to every sample (run record E2). The table
# gives the worst of the seeds and fails on a crashed or cut run; the figures are not judged.
EQ_TAPS_OUT := $(EQ_OUT)/taps
EQ_TAPS_JOBS ?= 8
EQ_TAPS_COUNTS ?= 4 6 8 10 12 14 16
EQ_TAPS_SEEDS ?= 1 2 3 4
EQ_TAPS_RUNS := $(foreach taps,$(EQ_TAPS_COUNTS),eq_sweep:$(taps):0:- \
  $(foreach step,0 1 2 3,$(foreach noise,0 2,eq_step:$(taps):$(noise):$(step))))

.PHONY: eq-taps
eq-taps: tests/eq_taps/bench.patch scripts/eq_taps_table.py
	@rm -rf $(EQ_TAPS_OUT) && mkdir -p $(EQ_TAPS_OUT)
	patch -s -o - tb/vdec_channel_tb.sv tests/eq_taps/bench.patch > $(EQ_TAPS_OUT)/bench.sv
	@printf '%s\n' +define+FUNCTIONAL $(KIT_CELL_MODELS) $(SRAM_MODELS) $(call check_rtl,vdec_channel) \
	  $(EQ_TAPS_OUT)/bench.sv > $(EQ_TAPS_OUT)/bench.f
	@for seed in $(EQ_TAPS_SEEDS); do for run in $(EQ_TAPS_RUNS); do echo $$run:$$seed; done; done | \
	  xargs -P $(EQ_TAPS_JOBS) -n 1 sh -c 'set -- $$(echo $$0 | tr : " "); \
	    test=$$1; taps=$$2; noise=$$3; step=$$4; seed=$$5; name=$${test}_t$${taps}_n$${noise}_s$${step}_r$${seed}; \
	    step_arg=$$(test "$$step" = - || echo "+eq_step=$$step"); \
	    timeout $(CHECK_TIMEOUT) poppy sim --threads 1 --build-threads 1 --seed $$seed -nospecify \
	      --cache $(EQ_TAPS_OUT)/cache.$$name -f $(EQ_TAPS_OUT)/bench.f +define+TAPS=$$taps --top vdec_channel_tb \
	      +test=$$test $$step_arg +seed=$$seed +noise=$$noise +period_ns=6.6138 > $(EQ_TAPS_OUT)/$$name.log 2>&1; \
	    echo "exit $$?" >> $(EQ_TAPS_OUT)/$$name.log; rm -rf $(EQ_TAPS_OUT)/cache.$$name'
	python3 scripts/eq_taps_table.py --out $(EQ_TAPS_OUT)/table.txt --seeds "$(EQ_TAPS_SEEDS)" $(EQ_TAPS_OUT) $(EQ_TAPS_RUNS)
