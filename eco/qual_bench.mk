# ============================================================================
# qual_bench.mk : slot-order bench on the quality-1 veto RTL
# ============================================================================
ifndef FRAME_DESIGN
$(error eco/qual_bench.mk needs eco/frame_design.mk: include it first)
endif
ifndef QUAL_DESIGN
$(error eco/qual_bench.mk needs eco/qual_design.mk: include it first)
endif

QUAL_FRAME_BENCH       := build/qual/frame_bench
QUAL_FRAME_EXCERPT     := runs/qual/frame_bench.txt
QUAL_FRAME_RUN_SECONDS := 120
QUAL_FRAME_TB          := $(addprefix $(FRAME_DESIGN)/,$(FRAME_BENCH_TB))

# The RTL that slc_frame's bench runs on. Set it to $(FRAME_RTL_FILES) to see
# the target fail on slc_frame's RTL, which that bench passes.
QUAL_FRAME_BENCH_RTL   ?= $(QUAL_RTL_FILES)

# The two runs that write random words to COIN_REQ
QUAL_FRAME_AHB         := +test=ahb +seed=6
QUAL_FRAME_RESET_BUS   := +test=reset_bus +seed=9

.PHONY: qual-frame-bench

# ============================================================================
# Slot-order bench on the veto RTL
# ============================================================================
# slc_frame's bench reads bits 3:2 of COIN_REQ as 0 and predicts every
# crossing without the veto, so each run must end in BENCH FAIL with COIN_REQ
# read-back or frame mismatches and no other error. A run that passes, or a
# bench that cannot be built, fails the target.
QUAL_FRAME_MISMATCH := ^BENCH ERROR at [0-9.]+ ns: (register 0x0008 read 0x|read of 0x0008 gave 0x|read-back of 0x0008 right after reset gave 0x|frame accepted in cycle [0-9]+: seen)
QUAL_FRAME_READBACK := ^BENCH ERROR at [0-9.]+ ns: (register 0x0008 read 0x|read of 0x0008 gave 0x|read-back of 0x0008 right after reset gave 0x)

$(QUAL_FRAME_BENCH)/stamps/bench: $(FRAME_DESIGN)/logs/patch.log $(QUAL_DESIGN)/logs/patch.log FORCE
	@$(STAMP) $@ $(QUAL_FRAME_BENCH_RTL) $(QUAL_FRAME_TB) $(FOUR_STATE_MODELS)

# The kit's cell models give the clock gate cell that slc_icg instantiates.
$(QUAL_FRAME_BENCH)/obj/bench: $(QUAL_FRAME_BENCH)/stamps/bench
	@echo "== slot-order bench on the veto RTL, build"
	@rm -rf $(QUAL_FRAME_BENCH)/obj
	@verilator --binary --timing -j $(CHECK_THREADS) --top-module slc_tb -DFUNCTIONAL \
	    -Wno-fatal -Wno-lint -Wno-style -Mdir $(QUAL_FRAME_BENCH)/obj -o bench \
	    $(FOUR_STATE_MODELS) $(QUAL_FRAME_BENCH_RTL) $(QUAL_FRAME_TB) > $(QUAL_FRAME_BENCH)/build.log 2>&1 \
	    || { tail -20 $(QUAL_FRAME_BENCH)/build.log; exit 1; }

# Runs the bench once and requires the expected failure, with at least one
# COIN_REQ read-back among its errors.
define qual_frame_bench_run
	@timeout $(QUAL_FRAME_RUN_SECONDS) $(QUAL_FRAME_BENCH)/obj/bench $(2) +period_ns=$(FRAME_PERIOD_NS) \
	    > $(QUAL_FRAME_BENCH)/$(1).log 2>&1 || true
	@grep -E '^BENCH (PASS|FAIL)' $(QUAL_FRAME_BENCH)/$(1).log | sed 's/^/$(1): /' || true
	@grep -q '^BENCH FAIL' $(QUAL_FRAME_BENCH)/$(1).log \
	    || { echo "qual-frame-bench: $(2) did not end in BENCH FAIL" >&2; exit 1; }
	@grep -qE '$(QUAL_FRAME_READBACK)' $(QUAL_FRAME_BENCH)/$(1).log \
	    || { echo "qual-frame-bench: $(2) failed without a COIN_REQ read-back mismatch" >&2; exit 1; }
	@! grep '^BENCH ERROR' $(QUAL_FRAME_BENCH)/$(1).log | grep -vE '$(QUAL_FRAME_MISMATCH)|further errors not printed' \
	    || { echo "qual-frame-bench: $(2) failed on more than COIN_REQ and the veto" >&2; exit 1; }
	@{ echo; echo "$(2)"; grep -m 3 -E '$(QUAL_FRAME_READBACK)' $(QUAL_FRAME_BENCH)/$(1).log; \
	   grep -m 2 -E 'frame accepted in cycle' $(QUAL_FRAME_BENCH)/$(1).log; \
	   grep -m 1 '^BENCH FAIL' $(QUAL_FRAME_BENCH)/$(1).log; } | sed 's/ *$$//' > $(QUAL_FRAME_BENCH)/$(1)_excerpt.txt
endef

qual-frame-bench: $(QUAL_FRAME_BENCH)/obj/bench
	$(call qual_frame_bench_run,ahb,$(QUAL_FRAME_AHB))
	$(call qual_frame_bench_run,reset_bus,$(QUAL_FRAME_RESET_BUS))
	@mkdir -p $(dir $(QUAL_FRAME_EXCERPT))
	@{ echo "Slot-order bench on the quality-1 veto RTL, written by make qual-frame-bench"; \
	   cat $(QUAL_FRAME_BENCH)/ahb_excerpt.txt $(QUAL_FRAME_BENCH)/reset_bus_excerpt.txt; } > $(QUAL_FRAME_EXCERPT)
	@echo "qual-frame-bench: both runs fail on COIN_REQ and the veto as expected; excerpt in $(QUAL_FRAME_EXCERPT)"
