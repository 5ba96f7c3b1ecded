# ============================================================================
# frame_design.mk : patched design of the slot-order revision
# ============================================================================
ifndef FLOW_BUILD
$(error eco/frame_design.mk needs the Makefile's settings: include it after them)
endif

FRAME_DESIGN      := build/frame/design
FRAME_CASES       := $(FRAME_DESIGN)/tests/cases
FRAME_SYNTH       := build/frame/synth
FRAME_BENCH       := build/frame/released_bench
FRAME_CHECKS      := build/checks/frame
FRAME_EXCERPT     := runs/frame/released_bench.txt
FRAME_RUN_SECONDS := 120

FRAME_PATCHES     := eco/frame/rtl.patch eco/frame/model.patch eco/frame/tb.patch eco/frame/four_state.patch
FRAME_SOURCES     := $(wildcard rtl/*.sv model/*.py tb/* tests/four_state/*)

# Released design file
FRAME_RTL_FILES   := $(addprefix $(FRAME_DESIGN)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FRAME_BENCH_TB    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
FRAME_PERIOD_NS   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ifeq ($(strip $(FRAME_RTL_FILES)),)
$(error eco/frame_design.mk: no RTL files read from design.json)
endif
ifeq ($(strip $(FRAME_BENCH_TB)),)
$(error eco/frame_design.mk: no bench files read from design.json)
endif
ifeq ($(strip $(FRAME_PERIOD_NS)),)
$(error eco/frame_design.mk: no clock period read from design.json)
endif

# The RTL that the released bench runs on. Set it to $(RTL_FILES) to see
# the target fail on the released RTL, which that bench passes.
FRAME_BENCH_RTL   ?= $(FRAME_RTL_FILES)
FRAME_WORKLOAD    := +test=workload
FRAME_STREAM      := +test=stream +sw_lead=0 +seed=1

FRAME_EXTRA_RUN   :=
$(eval $(call patched_design,FRAME,frame))

.PHONY: frame-released-bench

# ============================================================================
# Released bench on the patched RTL
# ============================================================================
# The released bench and vectors expect the old slot order, so each run
# must end in BENCH FAIL with frame mismatches and no other error. A run
# that passes, or a bench that cannot be built, fails the target.
FRAME_MISMATCH := ^BENCH ERROR at [0-9.]+ ns: (workload crossing [0-9]+: frame 0x|frame accepted in cycle [0-9]+: seen)

$(FRAME_BENCH)/stamps/bench: $(FRAME_DESIGN)/logs/patch.log FORCE
	@$(STAMP) $@ $(FRAME_BENCH_RTL) $(FRAME_BENCH_TB) $(FOUR_STATE_MODELS)

# The kit's cell models give the clock gate cell that slc_icg instantiates.
$(FRAME_BENCH)/obj/bench: $(FRAME_BENCH)/stamps/bench
	@echo "== frame released bench build"
	@rm -rf $(FRAME_BENCH)/obj
	@verilator --binary --timing -j $(CHECK_THREADS) --top-module slc_tb -DFUNCTIONAL \
	    -Wno-fatal -Wno-lint -Wno-style -Mdir $(FRAME_BENCH)/obj -o bench \
	    $(FOUR_STATE_MODELS) $(FRAME_BENCH_RTL) $(FRAME_BENCH_TB) > $(FRAME_BENCH)/build.log 2>&1 \
	    || { tail -20 $(FRAME_BENCH)/build.log; exit 1; }

# Runs the bench once and requires the expected failure.
define frame_bench_run
	@timeout $(FRAME_RUN_SECONDS) $(FRAME_BENCH)/obj/bench $(2) +period_ns=$(FRAME_PERIOD_NS) \
	    > $(FRAME_BENCH)/$(1).log 2>&1 || true
	@grep -E '^BENCH (PASS|FAIL)' $(FRAME_BENCH)/$(1).log | sed 's/^/$(1): /' || true
	@grep -q '^BENCH FAIL' $(FRAME_BENCH)/$(1).log \
	    || { echo "frame-released-bench: $(2) did not end in BENCH FAIL" >&2; exit 1; }
	@grep -qE '$(FRAME_MISMATCH)' $(FRAME_BENCH)/$(1).log \
	    || { echo "frame-released-bench: $(2) failed without a frame mismatch" >&2; exit 1; }
	@! grep '^BENCH ERROR' $(FRAME_BENCH)/$(1).log | grep -vE '$(FRAME_MISMATCH)|further errors not printed' \
	    || { echo "frame-released-bench: $(2) failed on more than the frame" >&2; exit 1; }
	@{ echo; echo "$(2)"; grep -m 3 -E '$(FRAME_MISMATCH)' $(FRAME_BENCH)/$(1).log; \
	   grep -m 1 '^BENCH FAIL' $(FRAME_BENCH)/$(1).log; } | sed 's/ *$$//' > $(FRAME_BENCH)/$(1)_excerpt.txt
endef

frame-released-bench: $(FRAME_BENCH)/obj/bench
	$(call frame_bench_run,workload,$(FRAME_WORKLOAD))
	$(call frame_bench_run,stream,$(FRAME_STREAM))
	@mkdir -p $(dir $(FRAME_EXCERPT))
	@{ echo "Released bench on the slot-order RTL, written by make frame-released-bench"; \
	   cat $(FRAME_BENCH)/workload_excerpt.txt $(FRAME_BENCH)/stream_excerpt.txt; } > $(FRAME_EXCERPT)
	@echo "frame-released-bench: both runs fail on the frame as expected; excerpt in $(FRAME_EXCERPT)"
