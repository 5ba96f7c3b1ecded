# ============================================================================
# Makefile : slc build targets
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
TOP            := slc
MATCH_SEGMENTS ?= 11
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FUNC_SDC       := constraints/slc_func.sdc

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
# The platform's cell Liberty is the view that sign-off times with. The
# kit's newer release has other delay tables, which read the worst setup
# path 0.115 ns slower (run 008).
STDCELL_LIB    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_TYP    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS          := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_LEFS      := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SRAM_LIBS_SLOW := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_LIBS_FAST := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
SRAM_LIBS_TYP  := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
GDS_FILES      := $(STDCELL_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
IMAGE_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
THREADS            ?= 8
CORE_PERIOD_PS     := 8317
UTILIZATION        := 0.46
PLACE_DENSITY      := 0.60
CAND_OUTPUT_ECO_NS := 4.2
SW_INPUT_ECO_NS    := 4.4
REPAIR_PASSES      := 20
MAX_ROUTING_LAYER  := Metal5
# Share of tracks global routing leaves free on Metal2, Metal3, Metal4, Metal5
GRT_ADJUSTMENTS    ?= 0.50 0.50 0.10 0.15
HOLD_MARGIN_NS     := 0.05
# The routed rounds of the base and of the ECO repair hold to these
# margins: each release keeps the last one's worst hold slack (release
# 1.2: +0.058 ns for slc, +0.065 ns for slc_eco by sign-off). At 0.05 ns
# the base's rounds stopped at +0.050 ns (run 023), and at 0.06 ns the
# ECO's at +0.058 ns (run 026).
ROUTE_HOLD_MARGIN_NS := 0.06
ECO_HOLD_MARGIN_NS   := 0.075
SMALL_WHEEL_REGS   := sw_frame_q sw_bcid_q segment_q

FLOW_BUILD := build/flow
STAMPS     := $(FLOW_BUILD)/stamps
LOGS       := $(FLOW_BUILD)/logs

export FLOW_BUILD PLATFORM_DIR THREADS MATCH_SEGMENTS CORE_PERIOD_PS UTILIZATION PLACE_DENSITY
export CAND_OUTPUT_ECO_NS SW_INPUT_ECO_NS REPAIR_PASSES MAX_ROUTING_LAYER GRT_ADJUSTMENTS SMALL_WHEEL_REGS SRAM_LEFS SRAM_LIBS_SLOW RTL_FILES
export SRAM_LIBS_FAST SRAM_LIBS_TYP HOLD_MARGIN_NS ROUTE_HOLD_MARGIN_NS ECO_HOLD_MARGIN_NS FUNC_SDC
export LIB_SLOW := $(STDCELL_LIB)
export LIB_FAST := $(STDCELL_FAST)
export LIB_TYP  := $(STDCELL_TYP)
export TMPDIR   := /tmp

OPENROAD := openroad -no_init -exit -threads $(THREADS)
STAMP    := sh flow/stamp.sh
COMMON   := flow/common.tcl flow/stamp.sh
FLOW_SDC := flow/slc_flow.sdc $(FUNC_SDC)

# Wall-time budget of one make call, in minutes from its start; recursive
# calls keep the first one's end. Every layout stage and sign-off run is
# stopped when it ends (flow/watch.py, FLW-0302). A session has eight
# hours and lands within six; a clean make signoff took 3 h 17 min in run
# 019, and 6 h 52 min where a repair round's router stalled.
BUDGET_MINUTES ?= 300
ifndef FLOW_DEADLINE
FLOW_DEADLINE := $(shell echo $$(( $$(date +%s) + $(BUDGET_MINUTES) * 60 )))
endif
export FLOW_DEADLINE
# A detailed-route call whose violations have not fallen below their
# lowest for this many passes stops its stage (flow/watch.py, FLW-0301).
ROUTE_STALL_PASSES ?= 10
# watch.py LOG REPORTS: runs the rest of the line with its log in LOG and
# the router's per-pass reports read from REPORTS.
WATCH = python3 flow/watch.py --stall $(ROUTE_STALL_PASSES) --deadline $(FLOW_DEADLINE) --log $(1) $(if $(2),--drc-dir $(2)) --

# Runs a stage script and keeps its log and run time.
define run_stage
	@mkdir -p $(LOGS) $(FLOW_BUILD)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(call WATCH,$(LOGS)/$(1).log,$(FLOW_BUILD)/reports) $(OPENROAD) flow/$(2).tcl \
	    || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt
endef

# ============================================================================
# Synthesis
# ============================================================================
.PHONY: synth
synth: $(FLOW_BUILD)/1_synth.v

$(STAMPS)/1_synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) flow/synth.tcl flow/abc_delay.script $(COMMON) \
	    -- MATCH_SEGMENTS=$(MATCH_SEGMENTS) CORE_PERIOD_PS=$(CORE_PERIOD_PS)

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/1_synth
	@mkdir -p $(LOGS) $(FLOW_BUILD)/reports
	@echo "== 1_synth"
	@start=$$(date +%s); \
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt
	cp $(FUNC_SDC) $(FLOW_BUILD)/1_synth.sdc

# ============================================================================
# Floorplan, scan replacement and power grid
# ============================================================================
.PHONY: floorplan
floorplan: $(FLOW_BUILD)/2_floorplan.odb

$(STAMPS)/2_1_floorplan: $(FLOW_BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FLOW_BUILD)/1_synth.sdc flow/floorplan.tcl $(COMMON) -- UTILIZATION=$(UTILIZATION)

$(FLOW_BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(call run_stage,2_1_floorplan,floorplan)

$(STAMPS)/2_2_scan: $(FLOW_BUILD)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/scan.tcl $(COMMON)

$(FLOW_BUILD)/2_2_scan.odb: $(STAMPS)/2_2_scan
	$(call run_stage,2_2_scan,scan)

$(STAMPS)/2_3_pdn: $(FLOW_BUILD)/2_2_scan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(COMMON)

$(FLOW_BUILD)/2_3_pdn.odb: $(STAMPS)/2_3_pdn
	$(call run_stage,2_3_pdn,pdn)

$(STAMPS)/2_4_spares: $(FLOW_BUILD)/2_3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/spares.tcl $(COMMON)

$(FLOW_BUILD)/2_4_spares.odb: $(STAMPS)/2_4_spares
	$(call run_stage,2_4_spares,spares)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_4_spares.odb
	cp $< $@
	cp $(FLOW_BUILD)/2_4_spares.sdc $(FLOW_BUILD)/2_floorplan.sdc

# ============================================================================
# Placement
# ============================================================================
# Scan chains are stitched by location in 3_2, which needs the global
# placement and must come before electrical repair.
.PHONY: global-place scan-stitch place
global-place: $(FLOW_BUILD)/3_1_global_place.odb
scan-stitch: $(FLOW_BUILD)/3_2_scan_stitch.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/images/3_place_layout.png

$(STAMPS)/3_1_global_place: $(FLOW_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/2_4_spares.odb flow/global_place.tcl $(COMMON) \
	    -- PLACE_DENSITY=$(PLACE_DENSITY)

$(FLOW_BUILD)/3_1_global_place.odb: $(STAMPS)/3_1_global_place
	$(call run_stage,3_1_global_place,global_place)

$(STAMPS)/3_2_scan_stitch: $(FLOW_BUILD)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $< flow/scan_stitch.tcl $(COMMON) $(FLOW_SDC)

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(STAMPS)/3_2_scan_stitch
	$(call run_stage,3_2_scan_stitch,scan_stitch)

$(STAMPS)/3_3_resize: $(FLOW_BUILD)/3_2_scan_stitch.odb FORCE
	@$(STAMP) $@ $< flow/resize.tcl flow/stacks.tcl $(COMMON) $(FLOW_SDC) \
	    -- CAND_OUTPUT_ECO_NS=$(CAND_OUTPUT_ECO_NS) REPAIR_PASSES=$(REPAIR_PASSES)

$(FLOW_BUILD)/3_3_resize.odb: $(STAMPS)/3_3_resize
	$(call run_stage,3_3_resize,resize)

$(STAMPS)/3_place: $(FLOW_BUILD)/3_3_resize.odb FORCE
	@$(STAMP) $@ $< flow/detail_place.tcl $(COMMON) $(FLOW_SDC)

$(FLOW_BUILD)/3_place.odb: $(STAMPS)/3_place
	$(call run_stage,3_4_detail_place,detail_place)

# ============================================================================
# Clock trees
# ============================================================================
.PHONY: cts
cts: $(FLOW_BUILD)/4_cts.odb

$(STAMPS)/4_cts: $(FLOW_BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/clock_trim.tcl flow/stacks.tcl $(COMMON) $(FLOW_SDC) -- HOLD_MARGIN_NS=$(HOLD_MARGIN_NS) \
	    REPAIR_PASSES=$(REPAIR_PASSES)

$(FLOW_BUILD)/4_cts.odb: $(STAMPS)/4_cts
	$(call run_stage,4_cts,cts)

# ============================================================================
# Routing
# ============================================================================
.PHONY: global-route route
global-route: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb

$(STAMPS)/5_1_grt: $(FLOW_BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/global_route.tcl flow/stacks.tcl flow/routing.tcl $(COMMON) $(FLOW_SDC) \
	    -- GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)"

$(FLOW_BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt
	$(call run_stage,5_1_grt,global_route)

# A short global route of any placed stage, to judge a placement or a tree
# before the real route: make route-trial TRIAL_DB=3_place.odb
TRIAL_DB ?= 3_place.odb
.PHONY: route-trial
route-trial:
	TRIAL_DB=$(TRIAL_DB) $(OPENROAD) flow/route_trial.tcl > $(FLOW_BUILD)/logs/trial_$(basename $(TRIAL_DB)).log 2>&1
	@grep -A8 "Final congestion report" $(FLOW_BUILD)/reports/trial_$(basename $(TRIAL_DB))_route.txt
	@grep FLW-0060 $(FLOW_BUILD)/logs/trial_$(basename $(TRIAL_DB)).log

$(STAMPS)/5_2_route: $(FLOW_BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< flow/detail_route.tcl $(COMMON) $(FLOW_SDC)

$(FLOW_BUILD)/5_2_route.odb: $(STAMPS)/5_2_route
	$(call run_stage,5_2_route,detail_route)

# Repair on the routed block's extracted parasitics
ECO_FILES := flow/route_eco.tcl flow/views.tcl flow/extract.tcl $(COMMON) $(FLOW_SDC)
.PHONY: route-eco
route-eco: $(FLOW_BUILD)/5_7_route_eco.odb

$(STAMPS)/5_3_route_eco: $(FLOW_BUILD)/5_2_route.odb FORCE
	@$(STAMP) $@ $< $(ECO_FILES) -- HOLD_MARGIN_NS=$(HOLD_MARGIN_NS) ROUTE_HOLD_MARGIN_NS=$(ROUTE_HOLD_MARGIN_NS) GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)"

$(FLOW_BUILD)/5_3_route_eco.odb: export ECO_IN  := 5_2_route
$(FLOW_BUILD)/5_3_route_eco.odb: export ECO_OUT := 5_3_route_eco
$(FLOW_BUILD)/5_3_route_eco.odb: $(STAMPS)/5_3_route_eco
	$(call run_stage,5_3_route_eco,route_eco)

# Four more rounds, each on the last one's wires: the nets that a round
# changes are routed anew, and their extraction differs from its estimate.
# A round with nothing to repair passes its input on. Three rounds closed
# run 014 at +0.017 ns; the narrower notch's build read -0.250, -0.190 and
# -0.159 ns after them (run 017), so two rounds were added.
$(STAMPS)/5_4_route_eco: $(FLOW_BUILD)/5_3_route_eco.odb FORCE
	@$(STAMP) $@ $< $(ECO_FILES) -- HOLD_MARGIN_NS=$(HOLD_MARGIN_NS) ROUTE_HOLD_MARGIN_NS=$(ROUTE_HOLD_MARGIN_NS) GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)"

$(FLOW_BUILD)/5_4_route_eco.odb: export ECO_IN  := 5_3_route_eco
$(FLOW_BUILD)/5_4_route_eco.odb: export ECO_OUT := 5_4_route_eco
$(FLOW_BUILD)/5_4_route_eco.odb: $(STAMPS)/5_4_route_eco
	$(call run_stage,5_4_route_eco,route_eco)

$(STAMPS)/5_5_route_eco: $(FLOW_BUILD)/5_4_route_eco.odb FORCE
	@$(STAMP) $@ $< $(ECO_FILES) -- HOLD_MARGIN_NS=$(HOLD_MARGIN_NS) ROUTE_HOLD_MARGIN_NS=$(ROUTE_HOLD_MARGIN_NS) GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)"

$(FLOW_BUILD)/5_5_route_eco.odb: export ECO_IN  := 5_4_route_eco
$(FLOW_BUILD)/5_5_route_eco.odb: export ECO_OUT := 5_5_route_eco
$(FLOW_BUILD)/5_5_route_eco.odb: $(STAMPS)/5_5_route_eco
	$(call run_stage,5_5_route_eco,route_eco)

$(STAMPS)/5_6_route_eco: $(FLOW_BUILD)/5_5_route_eco.odb FORCE
	@$(STAMP) $@ $< $(ECO_FILES) -- HOLD_MARGIN_NS=$(HOLD_MARGIN_NS) ROUTE_HOLD_MARGIN_NS=$(ROUTE_HOLD_MARGIN_NS) GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)"

$(FLOW_BUILD)/5_6_route_eco.odb: export ECO_IN  := 5_5_route_eco
$(FLOW_BUILD)/5_6_route_eco.odb: export ECO_OUT := 5_6_route_eco
$(FLOW_BUILD)/5_6_route_eco.odb: $(STAMPS)/5_6_route_eco
	$(call run_stage,5_6_route_eco,route_eco)

$(STAMPS)/5_7_route_eco: $(FLOW_BUILD)/5_6_route_eco.odb FORCE
	@$(STAMP) $@ $< $(ECO_FILES) -- HOLD_MARGIN_NS=$(HOLD_MARGIN_NS) ROUTE_HOLD_MARGIN_NS=$(ROUTE_HOLD_MARGIN_NS) GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)"

$(FLOW_BUILD)/5_7_route_eco.odb: export ECO_IN  := 5_6_route_eco
$(FLOW_BUILD)/5_7_route_eco.odb: export ECO_OUT := 5_7_route_eco
$(FLOW_BUILD)/5_7_route_eco.odb: $(STAMPS)/5_7_route_eco
	$(call run_stage,5_7_route_eco,route_eco)

# ============================================================================
# Final database and GDS
# ============================================================================
.PHONY: final gds
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

$(STAMPS)/6_final: $(FLOW_BUILD)/5_7_route_eco.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl flow/views.tcl flow/extract.tcl $(COMMON) $(FLOW_SDC)

$(FLOW_BUILD)/6_final.odb: $(STAMPS)/6_final
	$(call run_stage,6_final,final)

# def_to_gds FOLDER,LOGS: FOLDER/6_final.def streamed to FOLDER/6_final.gds
# with the kit's cell layouts. The LEF paths in the platform's technology
# file would count from the DEF's folder, so the script takes them in full.
define def_to_gds
	klayout -zz -r flow/def2gds.py -rd def=$(1)/6_final.def -rd gds=$(1)/6_final.gds -rd top=$(TOP) \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(IMAGE_LEFS)" -rd cells="$(GDS_FILES)" > $(2)/6_gds.log 2>&1 \
	    || { tail -20 $(2)/6_gds.log; rm -f $(1)/6_final.gds; exit 1; }
endef

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/def2gds.py
	@echo "== 6_final.gds"
	$(call def_to_gds,$(FLOW_BUILD),$(LOGS))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The heat map needs the GUI binary, which runs here without a display.
$(FLOW_BUILD)/images/%_layout.png: $(FLOW_BUILD)/%.odb flow/images.tcl flow/layout_image.py
	@mkdir -p $(FLOW_BUILD)/images
	IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/images.tcl \
	    > $(LOGS)/images_$*.log 2>&1
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_BUILD)/images/$*.def -rd lefs="$(IMAGE_LEFS)" \
	    -rd cells=$(FLOW_BUILD)/images/$*_cells.csv -rd image=$@ >> $(LOGS)/images_$*.log 2>&1
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_BUILD)/images/$*.def -rd lefs="$(IMAGE_LEFS)" \
	    -rd heatmap=$(FLOW_BUILD)/images/$*_rudy.csv -rd image=$(FLOW_BUILD)/images/$*_congestion.png \
	    >> $(LOGS)/images_$*.log 2>&1
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_BUILD)/images/$*.def -rd lefs="$(IMAGE_LEFS)" \
	    -rd cells=$(FLOW_BUILD)/images/$*_cells.csv -rd placement=1 -rd image=$(FLOW_BUILD)/images/$*_registers.png \
	    >> $(LOGS)/images_$*.log 2>&1

# Pictures and report excerpts of the last placement go to runs/place.
.PHONY: publish-place
publish-place: place
	mkdir -p runs/place
	cp $(FLOW_BUILD)/images/3_place_layout.png runs/place/layout.png
	cp $(FLOW_BUILD)/images/3_place_congestion.png runs/place/congestion.png
	head -4 $(FLOW_BUILD)/reports/3_place_timing.txt > runs/place/timing.txt
	cp $(FLOW_BUILD)/reports/synth_cells.txt runs/place/synth_cells.txt
	cp $(FLOW_BUILD)/reports/floorplan_size.txt runs/place/floorplan_size.txt
	cp $(FLOW_BUILD)/reports/spares.txt runs/place/spares.txt
	cp $(FLOW_BUILD)/images/3_place_registers.png runs/place/registers.png

# Estimated slack of the port paths once the small-wheel pins are moved
# and both port budgets tightened, from the routed block.
.PHONY: eco-reach
eco-reach: $(FLOW_BUILD)/6_final.odb
	REACH_DB=$(FLOW_BUILD)/6_final.odb REACH_SPEF=$(FLOW_BUILD)/6_final.spef \
	    REACH_REPORT=$(FLOW_BUILD)/reports/6_final_eco_reach.txt \
	    $(OPENROAD) scripts/eco_reach.tcl > $(LOGS)/eco_reach.log 2>&1 || { tail -5 $(LOGS)/eco_reach.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/6_final_eco_reach.txt

# Pictures and report excerpts of the routed block go to runs/route.
.PHONY: publish-route
publish-route: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/images/6_final_layout.png eco-reach
	mkdir -p runs/route
	cp $(FLOW_BUILD)/images/6_final_layout.png runs/route/layout.png
	cp $(FLOW_BUILD)/images/6_final_congestion.png runs/route/congestion.png
	cp $(FLOW_BUILD)/images/6_final_registers.png runs/route/registers.png
	cp $(FLOW_BUILD)/reports/6_final_eco_reach.txt runs/route/eco_reach.txt
	head -14 $(FLOW_BUILD)/reports/6_final_timing.txt > runs/route/timing.txt
	cp $(FLOW_BUILD)/reports/scan_chains_summary.txt runs/route/scan_chains.txt

# ============================================================================
# Checks
# ============================================================================
.PHONY: check-floorplan ci-place
CHECK_DB ?= $(FLOW_BUILD)/3_1_global_place.odb

check-floorplan: $(CHECK_DB) $(FLOW_BUILD)/2_1_floorplan.odb
	FLOORPLAN_DB=$(FLOW_BUILD)/2_1_floorplan.odb CHECK_DB=$(CHECK_DB) UTILIZATION=$(UTILIZATION) \
	    $(OPENROAD) scripts/check_floorplan.tcl

# Synthesis through global placement. Stages stop on unmatched constraint
# names, unconnected supplies and unconstrained endpoints.
ci-place: global-place
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FLOW_BUILD)/3_1_global_place.odb

# ============================================================================
# Sign-off
# ============================================================================
# The three revisions are built and signed off in one run, each on the
# last one's final database: the base's sign-off runs while the pin-move
# ECO is built, and slc_eco's while the slot-order ECO is built. The
# project's own checks and the hand-off views come last. Each is a make
# target of its own, and one that is missing fails the run.
SIGNOFF_CHECKS     := check-scan check-four-state check-clock check-spares check-counter-wrap checks-eco checks-frame \
                      checks-qual
SIGNOFF_OUT        := build/signoff/slc
ECO_SIGNOFF_OUT    := build/signoff/slc_eco
FRAME_SIGNOFF_OUT  := build/signoff/slc_frame
QUAL_SIGNOFF_OUT   := build/signoff/slc_qual
# --record renews runs/signoff.csv, whose figures the record check holds later runs to
SIGNOFF_ARGS       ?=

# signoff_run NAME,CONFIG,OUT: one sign-off under the watcher, with its
# exit status kept in $(LOGS)/NAME_status.txt
define signoff_run
start=$$(date +%s); \
$(call WATCH,$(LOGS)/$(1).log,) signoff run $(2) --out $(3) -j $(THREADS) $(SIGNOFF_ARGS); \
echo $$? > $(LOGS)/$(1)_status.txt; \
echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt
endef

# The verdicts are kept in files, so that the checks and views still run
# after a failed sign-off and the target fails at the end.
.PHONY: signoff
signoff: gds pin-order-slc
	@mkdir -p $(LOGS)
	@echo 1 > $(LOGS)/signoff_eco_status.txt; echo 1 > $(LOGS)/signoff_frame_status.txt
	@echo 1 > $(LOGS)/signoff_qual_status.txt
	@{ $(call signoff_run,signoff,signoff/slc.toml,$(SIGNOFF_OUT)); } & \
	built=1; $(MAKE) --no-print-directory eco pin-order-slc_eco frame-design frame-synth || built=0; \
	wait; cat $(LOGS)/signoff.log; \
	if [ $$built -eq 1 ]; then \
	    { $(call signoff_run,signoff_eco,signoff/slc_eco.toml,$(ECO_SIGNOFF_OUT)); } & \
	    $(MAKE) --no-print-directory frame pin-order-slc_frame || built=0; \
	    wait; cat $(LOGS)/signoff_eco.log; \
	fi; \
	if [ $$built -eq 1 ]; then \
	    { $(call signoff_run,signoff_frame,signoff/slc_frame.toml,$(FRAME_SIGNOFF_OUT)); } & \
	    $(MAKE) --no-print-directory qual-design qual-synth qual pin-order-slc_qual || built=0; \
	    wait; cat $(LOGS)/signoff_frame.log; \
	fi; \
	if [ $$built -eq 1 ]; then \
	    $(call signoff_run,signoff_qual,signoff/slc_qual.toml,$(QUAL_SIGNOFF_OUT)); \
	    cat $(LOGS)/signoff_qual.log; \
	fi
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) views port-slack
	@exit $$(( $$(cat $(LOGS)/signoff_status.txt) + $$(cat $(LOGS)/signoff_eco_status.txt) \
	    + $$(cat $(LOGS)/signoff_frame_status.txt) + $$(cat $(LOGS)/signoff_qual_status.txt) ))

.PHONY: clean-flow FORCE
clean-flow:
	rm -rf $(FLOW_BUILD)

FORCE:

# ============================================================================
# Pin-move, slot-order and quality-1 veto ECOs, and hand-off views
# ============================================================================
include eco/eco.mk
include eco/patched_design.mk
include eco/metal_only.mk
include eco/frame_design.mk
include eco/frame.mk
include eco/qual_design.mk
include eco/qual_bench.mk
include eco/qual.mk
include mk/views.mk
include mk/power.mk

# ============================================================================
# Continuous integration
# ============================================================================
# The model's tests, the bench and its mutants on the RTL, the flow through
# global placement with the floorplan check, and the early sign-off of the
# placed database. The ECO gets its design checks on the patched
# constraints and the pin-side check of its pin move.
CI_BUILD := build/ci

.PHONY: ci ci-model ci-bench ci-early ci-eco ci-eco-pins ci-frame ci-qual
ci: ci-model ci-bench ci-place ci-early ci-eco ci-frame ci-qual

ci-model:
	python3 -m pytest -q model

ci-bench:
	signoff run signoff/slc.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/bench

ci-early: global-place
	signoff run signoff/slc.toml --early $(FLOW_BUILD)/3_1_global_place.odb --out $(CI_BUILD)/early

ci-eco: eco-sdc ci-eco-pins
	signoff run signoff/slc_eco.toml --only lock,design --out $(CI_BUILD)/eco

# The slot-order revision's patched design and its bench
ci-frame: eco-sdc frame-design
	signoff run signoff/slc_frame.toml --only lock,design,bench --out $(CI_BUILD)/frame

# The quality-1 veto revision's patched design and its bench
ci-qual: eco-sdc qual-design
	signoff run signoff/slc_qual.toml --only lock,design,bench --out $(CI_BUILD)/qual

# The ECO's pin move on the placed database, in a separate session, then
# the floorplan check with the ECO's pin sides
ci-eco-pins: global-place
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/eco_pins.odb
	$(CHECK_OPENROAD) <(echo "read_db $(FLOW_BUILD)/3_1_global_place.odb; source eco/pins.tcl; \
	    move_small_wheel_pins [ord::get_db_block]; write_db $(CI_BUILD)/eco_pins.odb") \
	    > $(CI_BUILD)/eco_pins.log 2>&1 || { tail -5 $(CI_BUILD)/eco_pins.log; exit 1; }
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(CI_BUILD)/eco_pins.odb PIN_PLAN=eco

# ============================================================================
# Own checks
# ============================================================================
# Each check exits non-zero when it fails or cannot run. Flow outputs are
# read where they stand and never rebuilt from here.
CHECKS        := build/checks
CHECK_THREADS := 4
CHECK_OPENROAD    := openroad -no_init -exit -threads $(CHECK_THREADS)

.PHONY: checks check-four-state check-clock check-scan check-spares
checks: check-four-state check-clock check-scan check-spares

# ----------------------------------------------------------------------------
# Four-state run of the RTL and the synthesized netlist
# ----------------------------------------------------------------------------
FOUR_STATE_BENCH   := tests/four_state/slc_four_state_tb.sv
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/1_synth.v
FOUR_STATE_MODELS  := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                      $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                      $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(STDCELL_DIR)/verilog/sg13g2_stdcell.v $(STDCELL_DIR)/verilog/sg13g2_udp.v
ICARUS             := iverilog -g2012 -DFUNCTIONAL -s slc_four_state_tb

# Runs one compiled view and keeps its log.
define four_state_run
	vvp -n $(CHECKS)/four_state/$(1).vvp > $(CHECKS)/four_state/$(1).log 2>&1 || true
	@grep -E '^(four-state:|FOUR-STATE)' $(CHECKS)/four_state/$(1).log || true
	@grep -q '^FOUR-STATE PASS' $(CHECKS)/four_state/$(1).log || { grep -m 10 'unknown\|did not end\|FAIL' $(CHECKS)/four_state/$(1).log; exit 1; }
endef

check-four-state:
	@mkdir -p $(CHECKS)/four_state
	@rm -f $(CHECKS)/four_state/*.vvp $(CHECKS)/four_state/*.log
	$(ICARUS) -P slc_four_state_tb.MATCH_SEGMENTS=$(MATCH_SEGMENTS) -o $(CHECKS)/four_state/rtl.vvp \
	    $(FOUR_STATE_BENCH) $(RTL_FILES) $(FOUR_STATE_MODELS) 2> $(CHECKS)/four_state/rtl_compile.log \
	    || { grep -v 'sorry:' $(CHECKS)/four_state/rtl_compile.log; exit 1; }
	$(call four_state_run,rtl)
ifneq ($(wildcard $(FOUR_STATE_NETLIST)),)
	$(ICARUS) -DNETLIST -o $(CHECKS)/four_state/netlist.vvp \
	    $(FOUR_STATE_BENCH) $(FOUR_STATE_NETLIST) $(FOUR_STATE_MODELS) 2> $(CHECKS)/four_state/netlist_compile.log \
	    || { grep -v 'sorry:' $(CHECKS)/four_state/netlist_compile.log; exit 1; }
	$(call four_state_run,netlist)
else
	@echo "netlist run left out: $(FOUR_STATE_NETLIST) does not exist"
endif

# ----------------------------------------------------------------------------
# Insertion delay and skew, one session a corner
# ----------------------------------------------------------------------------
CLOCK_DB   ?= $(FLOW_BUILD)/6_final.odb
CLOCK_SDC  ?= $(basename $(CLOCK_DB)).sdc
CLOCK_SPEF ?= $(basename $(CLOCK_DB)).spef
CLOCK_ENV   = CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) \
              $(if $(MAX_INSERTION_NS),MAX_INSERTION_NS=$(MAX_INSERTION_NS)) \
              $(if $(MAX_SKEW_NS),MAX_SKEW_NS=$(MAX_SKEW_NS))

check-clock:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/clock_tree*.txt
	@status=0; \
	for corner in slow fast; do \
	    $(CLOCK_ENV) CLOCK_CORNER=$$corner CLOCK_REPORT=$(CHECKS)/clock_tree_$$corner.txt \
	        $(CHECK_OPENROAD) scripts/clock_tree_report.tcl > $(CHECKS)/clock_tree_$$corner.log 2>&1 || status=1; \
	    if [ -f $(CHECKS)/clock_tree_$$corner.txt ]; then \
	        cat $(CHECKS)/clock_tree_$$corner.txt >> $(CHECKS)/clock_tree.txt; \
	    else \
	        tail -5 $(CHECKS)/clock_tree_$$corner.log; status=1; \
	    fi; \
	done; \
	cat $(CHECKS)/clock_tree.txt 2>/dev/null; \
	exit $$status

include mk/counter_wrap.mk

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every spare keeps the master, place and orientation that the spare stage
# gave it. The report counts the spares by region and lists those in use.
SPARE_DB   ?= $(FLOW_BUILD)/6_final.odb
SPARE_PLAN := $(FLOW_BUILD)/reports/spare_cells.txt

check-spares:
	@mkdir -p $(CHECKS)
	SPARE_DB=$(SPARE_DB) SPARE_PLAN=$(SPARE_PLAN) SPARE_REPORT=$(CHECKS)/spare_cells.txt \
	    $(CHECK_OPENROAD) scripts/spare_check.tcl > $(CHECKS)/spare_check.log 2>&1 \
	    || { tail -5 $(CHECKS)/spare_check.log; exit 1; }
	@sed -n '1,10p' $(CHECKS)/spare_cells.txt

# ----------------------------------------------------------------------------
# Scan flush through every chain
# ----------------------------------------------------------------------------
# The final database when it exists, else the placement, whose chains were
# stitched after global placement. Cell models come from the Liberty file.
SCAN_DB     ?= $(firstword $(wildcard $(FLOW_BUILD)/6_final.odb) $(FLOW_BUILD)/3_place.odb)
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt
SCAN_BUILD  := $(CHECKS)/scan

check-scan:
	@mkdir -p $(SCAN_BUILD)
	@rm -rf $(SCAN_BUILD)/obj $(SCAN_BUILD)/*.sv $(SCAN_BUILD)/*.v $(CHECKS)/scan_flush.txt
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_BUILD)/slc_scan.v $(CHECK_OPENROAD) scripts/scan_netlist.tcl \
	    > $(SCAN_BUILD)/netlist.log 2>&1 || { tail -5 $(SCAN_BUILD)/netlist.log; exit 1; }
	yosys -q -l $(SCAN_BUILD)/models.log \
	    -p "read_liberty -ignore_miss_func $(STDCELL_LIB); write_verilog -noattr $(SCAN_BUILD)/cells.v"
	python3 scripts/scan_flush.py --chains $(SCAN_CHAINS) --netlist $(SCAN_BUILD)/slc_scan.v --output $(SCAN_BUILD)
	verilator --binary --timing -j $(CHECK_THREADS) --top-module scan_flush_tb -DFUNCTIONAL \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
	    -Mdir $(SCAN_BUILD)/obj -o scan_flush \
	    $(SCAN_BUILD)/scan_flush_tb.sv $(SCAN_BUILD)/slc_scan.v $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/clock_gates.v \
	    $(filter $(SRAM_DIR)/%,$(FOUR_STATE_MODELS)) > $(SCAN_BUILD)/verilator.log 2>&1 \
	    || { tail -20 $(SCAN_BUILD)/verilator.log; exit 1; }
	$(SCAN_BUILD)/obj/scan_flush +verilator+rand+reset+2 > $(CHECKS)/scan_flush.txt 2>&1 || true
	@cat $(CHECKS)/scan_flush.txt
	@grep -q '^SCAN PASS' $(CHECKS)/scan_flush.txt

# ----------------------------------------------------------------------------
# Pin-move ECO
# ----------------------------------------------------------------------------
# The checks above on the ECO's final database, reported under $(CHECKS)/eco.
# The clock tree is compared with the base's report, which check-clock
# renews first. The scan chains are frozen, so the base's chain list holds.
ECO_CHECKS := $(CHECKS)/eco

.PHONY: checks-eco check-clock-eco check-scan-eco check-floorplan-eco check-spares-eco
checks-eco: check-clock-eco check-scan-eco check-floorplan-eco check-spares-eco

# clock_difference CHECKS,DB,BASE_CHECKS[,--identical]: check-clock on DB
# under CHECKS, then its figures against those under BASE_CHECKS
define clock_difference
	@status=0; \
	$(MAKE) --no-print-directory check-clock CHECKS=$(1) CLOCK_DB=$(2) || status=1; \
	python3 scripts/clock_tree_difference.py $(4) --base $(3)/clock_tree.txt --eco $(1)/clock_tree.txt \
	    --output $(1)/clock_tree_difference.txt || status=1; \
	exit $$status
endef

check-clock-eco: check-clock
	$(call clock_difference,$(ECO_CHECKS),$(ECO_BUILD)/6_final.odb,$(CHECKS))

check-scan-eco:
	$(MAKE) --no-print-directory check-scan CHECKS=$(ECO_CHECKS) SCAN_DB=$(ECO_BUILD)/6_final.odb \
	    SCAN_CHAINS=$(FLOW_BUILD)/reports/scan_chains.txt

check-spares-eco:
	$(MAKE) --no-print-directory check-spares CHECKS=$(ECO_CHECKS) SPARE_DB=$(ECO_BUILD)/6_final.odb

# -o keeps the databases that check-floorplan lists from being rebuilt.
check-floorplan-eco:
	$(MAKE) --no-print-directory -o $(ECO_BUILD)/6_final.odb -o $(FLOW_BUILD)/2_1_floorplan.odb check-floorplan \
	    CHECK_DB=$(ECO_BUILD)/6_final.odb PIN_PLAN=eco

# ----------------------------------------------------------------------------
# Slot-order ECO
# ----------------------------------------------------------------------------
# The same checks on slc_frame's final database, under $(FRAME_CHECKS), with
# the four-state run on the patched RTL. No clock net is part of the
# change, so the clock tree must match slc_eco's figure for figure.
.PHONY: checks-frame check-clock-frame check-scan-frame check-floorplan-frame check-spares-frame mask-changes
checks-frame: check-clock-frame check-scan-frame check-floorplan-frame check-spares-frame \
    check-four-state-frame frame-released-bench mask-changes

check-clock-frame: check-clock-eco
	$(call clock_difference,$(FRAME_CHECKS),$(FRAME_BUILD)/6_final.odb,$(ECO_CHECKS),--identical)

check-scan-frame:
	$(MAKE) --no-print-directory check-scan CHECKS=$(FRAME_CHECKS) SCAN_DB=$(FRAME_BUILD)/6_final.odb \
	    SCAN_CHAINS=$(FLOW_BUILD)/reports/scan_chains.txt

check-floorplan-frame:
	$(MAKE) --no-print-directory -o $(FRAME_BUILD)/6_final.odb -o $(FLOW_BUILD)/2_1_floorplan.odb check-floorplan \
	    CHECK_DB=$(FRAME_BUILD)/6_final.odb PIN_PLAN=eco

check-spares-frame:
	$(MAKE) --no-print-directory check-spares CHECKS=$(FRAME_CHECKS) SPARE_DB=$(FRAME_BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# Quality-1 veto ECO
# ----------------------------------------------------------------------------
# The same checks on slc_qual's final database, under $(QUAL_CHECKS). The
# clock nets are held through its route, so the clock tree must match
# slc_frame's figure for figure.
.PHONY: checks-qual check-clock-qual check-scan-qual check-floorplan-qual check-spares-qual mask-changes-qual
checks-qual: check-clock-qual check-scan-qual check-floorplan-qual check-spares-qual \
    check-four-state-qual qual-frame-bench mask-changes-qual

check-clock-qual: check-clock-frame
	$(call clock_difference,$(QUAL_CHECKS),$(QUAL_BUILD)/6_final.odb,$(FRAME_CHECKS),--identical)

check-scan-qual:
	$(MAKE) --no-print-directory check-scan CHECKS=$(QUAL_CHECKS) SCAN_DB=$(QUAL_BUILD)/6_final.odb \
	    SCAN_CHAINS=$(FLOW_BUILD)/reports/scan_chains.txt

check-floorplan-qual:
	$(MAKE) --no-print-directory -o $(QUAL_BUILD)/6_final.odb -o $(FLOW_BUILD)/2_1_floorplan.odb check-floorplan \
	    CHECK_DB=$(QUAL_BUILD)/6_final.odb PIN_PLAN=eco

check-spares-qual:
	$(MAKE) --no-print-directory check-spares CHECKS=$(QUAL_CHECKS) SPARE_DB=$(QUAL_BUILD)/6_final.odb

mask-changes-qual: $(QUAL_BUILD)/reports/mask_changes.txt

mask-changes: $(FRAME_BUILD)/reports/mask_changes.txt

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------
# Worst setup (slow) and hold (fast) of the sw_* inputs, the cand_* outputs
# and the frame registers' D pins of each revision, on sign-off's
# parasitics; a report that judges nothing.
PORT_REPORT := $(CHECKS)/port_slack.txt
PORT_REVISIONS := slc:$(FLOW_BUILD):$(FUNC_SDC) slc_eco:$(ECO_BUILD):$(ECO_SDC) slc_frame:$(FRAME_BUILD):$(ECO_SDC) slc_qual:$(QUAL_BUILD):$(ECO_SDC)

.PHONY: port-slack
port-slack:
	@mkdir -p $(CHECKS)
	@rm -f $(PORT_REPORT)
	@status=0; \
	for entry in $(PORT_REVISIONS); do \
	    IFS=: read revision folder sdc <<< "$$entry"; \
	    for corner in slow fast; do \
	        case $$corner in slow) parasitics=$(CORNER_slow) ;; fast) parasitics=$(CORNER_fast) ;; esac; \
	        PORT_DB=$$folder/6_final.odb PORT_SPEF=build/signoff/$$revision/parasitics/$$parasitics.spef \
	            PORT_SDC=$$sdc PORT_CORNER=$$corner $(CHECK_OPENROAD) scripts/port_slack.tcl \
	            > $(CHECKS)/port_slack_$${revision}_$$corner.log 2>&1 || status=1; \
	        grep -E '^(sw_|cand_|frame|FAIL)' $(CHECKS)/port_slack_$${revision}_$$corner.log \
	            | sed "s/^/$$revision  /" >> $(PORT_REPORT) || status=1; \
	    done; \
	done; \
	cat $(PORT_REPORT); exit $$status
