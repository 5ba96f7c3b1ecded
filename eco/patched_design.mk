# ============================================================================
# patched_design.mk : design copy of a late functional change
# ============================================================================
# A late change keeps its RTL, model, bench and four-state edits as
# patches, which are applied to a copy of the released sources. Each
# revision sets PREFIX_DESIGN, PREFIX_CASES, PREFIX_SYNTH, PREFIX_CHECKS,
# PREFIX_PATCHES, PREFIX_SOURCES, PREFIX_RTL_FILES and PREFIX_EXTRA_RUN (a
# bench run that the copy's design file adds, or nothing), then calls
# $(eval $(call patched_design,PREFIX,name)).

define patched_design
.PHONY: $(2)-design $(2)-model-test $(2)-synth check-four-state-$(2)
$(2)-design: $$($(1)_DESIGN)/design.json
$(2)-synth: $$($(1)_SYNTH)/1_synth.v

# No fuzz is allowed, and -f makes a patch that looks already applied fail
# instead of asking whether to reverse it.
$$($(1)_DESIGN)/stamps/patch: FORCE
	@$$(STAMP) $$@ $$($(1)_SOURCES) $$($(1)_PATCHES)

$$($(1)_DESIGN)/logs/patch.log: $$($(1)_DESIGN)/stamps/patch
	@echo "== $(2) design copy"
	@rm -rf $$($(1)_DESIGN)/rtl $$($(1)_DESIGN)/model $$($(1)_DESIGN)/tb $$($(1)_DESIGN)/tests \
	    $$($(1)_DESIGN)/design.json $$($(1)_DESIGN)/logs
	@mkdir -p $$($(1)_DESIGN)/logs
	@cp --parents $$($(1)_SOURCES) $$($(1)_DESIGN)/
	@for patch in $$($(1)_PATCHES); do \
	    echo "== $$$$patch" >> $$@.partial; \
	    patch -p1 -f --fuzz=0 --no-backup-if-mismatch -d $$($(1)_DESIGN) < $$$$patch >> $$@.partial 2>&1 \
	        || { cat $$@.partial; echo "$(2)-design: $$$$patch does not apply" >&2; exit 1; }; \
	done
	@mv $$@.partial $$@

# Vectors of the patched generator
$$($(1)_CASES)/workload_out.hex: $$($(1)_DESIGN)/logs/patch.log
	@echo "== $(2) vectors"
	@python3 $$($(1)_DESIGN)/model/gen_cases.py --out $$($(1)_CASES) > $$($(1)_DESIGN)/logs/gen_cases.log 2>&1 \
	    || { rm -rf $$($(1)_CASES); tail -20 $$($(1)_DESIGN)/logs/gen_cases.log; exit 1; }

# The released design file with its sources, bench, vectors and model in
# the copy, and the change's own bench run if it has one. Constraints,
# flow and spec stay where they are.
$$($(1)_DESIGN)/design.json: design.json $$($(1)_CASES)/workload_out.hex eco/patched_design.mk
	@python3 -c 'import json, os, sys; \
	    released, folder, extra, output = sys.argv[1:]; \
	    design = json.load(open(released)); \
	    bench = design["bench"]; \
	    copy = lambda paths: [os.path.join(folder, path) for path in paths]; \
	    design.update(files=copy(design["files"]), inc=copy(design["inc"]), model=os.path.join(folder, design["model"])); \
	    bench.update(files=copy(bench["files"]), inc=copy(bench["inc"]), data=copy(bench["data"])); \
	    bench["plusargs"] += [extra] if extra else []; \
	    named = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"] + [design["model"]]; \
	    missing = [path for path in named if not os.path.exists(path)]; \
	    missing and sys.exit("$(2)-design: not in the copy: " + " ".join(missing)); \
	    open(output, "w").write(json.dumps(design, indent=2) + "\n")' \
	    design.json $$($(1)_DESIGN) "$$($(1)_EXTRA_RUN)" $$@

$(2)-model-test: $$($(1)_DESIGN)/design.json
	python3 -m pytest -q -p no:cacheprovider $$($(1)_DESIGN)/model

# Synthesis of the patched RTL
$$($(1)_SYNTH)/stamps/1_synth: $$($(1)_DESIGN)/logs/patch.log FORCE
	@$$(STAMP) $$@ $$($(1)_RTL_FILES) flow/synth.tcl flow/abc_delay.script $$(COMMON) \
	    -- MATCH_SEGMENTS=$$(MATCH_SEGMENTS) CORE_PERIOD_PS=$$(CORE_PERIOD_PS)

$$($(1)_SYNTH)/1_synth.v: $$($(1)_SYNTH)/stamps/1_synth
	@mkdir -p $$($(1)_SYNTH)/logs $$($(1)_SYNTH)/reports
	@echo "== $(2) 1_synth"
	@start=$$$$(date +%s); \
	FLOW_BUILD=$$($(1)_SYNTH) RTL_FILES="$$($(1)_RTL_FILES)" yosys -c flow/synth.tcl > $$($(1)_SYNTH)/logs/1_synth.log 2>&1 \
	    || { tail -20 $$($(1)_SYNTH)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$$$(( $$$$(date +%s) - start )) s" >> $$($(1)_SYNTH)/logs/runtime.txt

# Four-state run of the patched RTL and its netlist
check-four-state-$(2): $$($(1)_DESIGN)/logs/patch.log $$($(1)_SYNTH)/1_synth.v
	$$(MAKE) --no-print-directory check-four-state CHECKS=$$($(1)_CHECKS) RTL_FILES="$$($(1)_RTL_FILES)" \
	    FOUR_STATE_BENCH=$$($(1)_DESIGN)/tests/four_state/slc_four_state_tb.sv \
	    FOUR_STATE_NETLIST=$$($(1)_SYNTH)/1_synth.v
endef
