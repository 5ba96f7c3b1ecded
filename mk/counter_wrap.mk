# ============================================================================
# counter_wrap.mk : crossing counter carried into bit 27
# ============================================================================
ifndef CHECKS
$(error mk/counter_wrap.mk needs the Makefile's own-check settings: include it after them)
endif

COUNTER_WRAP_BENCH   := tests/counter_wrap/slc_counter_wrap_tb.sv
COUNTER_WRAP_BUILD   ?= $(CHECKS)/counter_wrap
COUNTER_WRAP_THREADS := 3
COUNTER_WRAP_MINUTES ?= 30
# A lower bit gives a short trial of the bench
COUNTER_WRAP_BIT     ?= 27

.PHONY: check-counter-wrap

# The run streams 2^27 + 5 crossings, about 400 million core_clk cycles, so
# the model is built for speed and the check stays out of the bench. Every
# delay in the bench and the models is above zero, and --no-sched-zero-delay
# then saves about a third of the run time.
check-counter-wrap:
	@mkdir -p $(COUNTER_WRAP_BUILD)
	@rm -rf $(COUNTER_WRAP_BUILD)/obj $(COUNTER_WRAP_BUILD)/*.log
	verilator --binary --timing -j $(COUNTER_WRAP_THREADS) --top-module slc_counter_wrap_tb -DFUNCTIONAL \
	    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    -O3 --x-assign fast --x-initial fast --no-sched-zero-delay -MAKEFLAGS "OPT_FAST=-O3 OPT_GLOBAL=-O3" \
	    -GMATCH_SEGMENTS=$(MATCH_SEGMENTS) -GCARRY_BIT=$(COUNTER_WRAP_BIT) \
	    -Mdir $(COUNTER_WRAP_BUILD)/obj -o counter_wrap \
	    $(FOUR_STATE_MODELS) $(RTL_FILES) $(COUNTER_WRAP_BENCH) > $(COUNTER_WRAP_BUILD)/verilator.log 2>&1 \
	    || { tail -20 $(COUNTER_WRAP_BUILD)/verilator.log; exit 1; }
	@start=$$(date +%s); \
	timeout $(COUNTER_WRAP_MINUTES)m $(COUNTER_WRAP_BUILD)/obj/counter_wrap > $(COUNTER_WRAP_BUILD)/run.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(COUNTER_WRAP_BUILD)/run.log; \
	echo "counter-wrap: $$(( $$(date +%s) - start )) s, exit status $$status"; \
	test $$status -eq 0 && test "$$(grep -v '^- ' $(COUNTER_WRAP_BUILD)/run.log | tail -1)" = "COUNTER-WRAP PASS"
