# ============================================================================
# eco.mk : pin-move ECO on the base's routed database
# ============================================================================
# Included by the Makefile. The ECO starts from a copy of the base's final
# database and builds the revision slc_eco in a folder of its own.

ECO_BUILD  := build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS   := $(ECO_BUILD)/logs
ECO_SDC    := $(ECO_BUILD)/constraints/slc_func.sdc
ECO_COMMON := eco/pins.tcl eco/scope.tcl flow/views.tcl flow/extract.tcl $(COMMON) flow/slc_flow.sdc $(ECO_SDC)

# Runs an ECO stage script with the ECO's folder and constraints.
define run_eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	@echo "== eco $(1)"
	@start=$$(date +%s); \
	FLOW_BUILD=$(ECO_BUILD) FUNC_SDC=$(ECO_SDC) $(call WATCH,$(ECO_LOGS)/$(1).log,$(ECO_BUILD)/reports) \
	    $(OPENROAD) eco/$(2).tcl \
	    || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/runtime.txt
endef

.PHONY: eco eco-sdc
eco: $(ECO_BUILD)/6_final.gds
eco-sdc: $(ECO_SDC)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The base's functional SDC with the ECO's port budgets, patched in a copy
$(ECO_SDC): constraints/slc_func.sdc eco/slc_func.sdc.patch
	@mkdir -p $(dir $@)
	cp constraints/slc_func.sdc $@
	patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < eco/slc_func.sdc.patch || { rm -f $@; exit 1; }
	cp $@ $(ECO_BUILD)/1_synth.sdc

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(ECO_BUILD)/0_base.odb: $(FLOW_BUILD)/6_final.odb $(ECO_SDC)
	cp $(FLOW_BUILD)/6_final.odb $@
	cp $(ECO_SDC) $(ECO_BUILD)/0_base.sdc

$(ECO_STAMPS)/1_move: $(ECO_BUILD)/0_base.odb FORCE
	@$(STAMP) $@ $< eco/move.tcl $(ECO_COMMON) -- GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)"

$(ECO_BUILD)/1_move.odb: $(ECO_STAMPS)/1_move
	$(call run_eco_stage,1_move,move)

# Four repair rounds, each on the last one's extracted wires. A round with
# nothing to repair passes its input on. The moved nets' wires slow base
# paths beside them, which the rounds repair a step at a time: on the
# base of run 018 the first round's repair reached -0.241 ns from -0.561.
$(ECO_STAMPS)/2_repair: $(ECO_BUILD)/1_move.odb FORCE
	@$(STAMP) $@ $< eco/repair.tcl $(ECO_COMMON) -- HOLD_MARGIN_NS=$(HOLD_MARGIN_NS) ROUTE_HOLD_MARGIN_NS=$(ROUTE_HOLD_MARGIN_NS) ECO_HOLD_MARGIN_NS=$(ECO_HOLD_MARGIN_NS) GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)"

$(ECO_BUILD)/2_repair.odb: export ECO_IN  := 1_move
$(ECO_BUILD)/2_repair.odb: export ECO_OUT := 2_repair
$(ECO_BUILD)/2_repair.odb: $(ECO_STAMPS)/2_repair
	$(call run_eco_stage,2_repair,repair)

$(ECO_STAMPS)/3_repair: $(ECO_BUILD)/2_repair.odb FORCE
	@$(STAMP) $@ $< eco/repair.tcl $(ECO_COMMON) -- HOLD_MARGIN_NS=$(HOLD_MARGIN_NS) ROUTE_HOLD_MARGIN_NS=$(ROUTE_HOLD_MARGIN_NS) ECO_HOLD_MARGIN_NS=$(ECO_HOLD_MARGIN_NS) GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)"

$(ECO_BUILD)/3_repair.odb: export ECO_IN  := 2_repair
$(ECO_BUILD)/3_repair.odb: export ECO_OUT := 3_repair
$(ECO_BUILD)/3_repair.odb: $(ECO_STAMPS)/3_repair
	$(call run_eco_stage,3_repair,repair)

$(ECO_STAMPS)/4_repair: $(ECO_BUILD)/3_repair.odb FORCE
	@$(STAMP) $@ $< eco/repair.tcl $(ECO_COMMON) -- HOLD_MARGIN_NS=$(HOLD_MARGIN_NS) ROUTE_HOLD_MARGIN_NS=$(ROUTE_HOLD_MARGIN_NS) ECO_HOLD_MARGIN_NS=$(ECO_HOLD_MARGIN_NS) GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)"

$(ECO_BUILD)/4_repair.odb: export ECO_IN  := 3_repair
$(ECO_BUILD)/4_repair.odb: export ECO_OUT := 4_repair
$(ECO_BUILD)/4_repair.odb: $(ECO_STAMPS)/4_repair
	$(call run_eco_stage,4_repair,repair)

$(ECO_STAMPS)/5_repair: $(ECO_BUILD)/4_repair.odb FORCE
	@$(STAMP) $@ $< eco/repair.tcl $(ECO_COMMON) -- HOLD_MARGIN_NS=$(HOLD_MARGIN_NS) ROUTE_HOLD_MARGIN_NS=$(ROUTE_HOLD_MARGIN_NS) ECO_HOLD_MARGIN_NS=$(ECO_HOLD_MARGIN_NS) GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)"

$(ECO_BUILD)/5_repair.odb: export ECO_IN  := 4_repair
$(ECO_BUILD)/5_repair.odb: export ECO_OUT := 5_repair
$(ECO_BUILD)/5_repair.odb: $(ECO_STAMPS)/5_repair
	$(call run_eco_stage,5_repair,repair)

$(ECO_STAMPS)/6_final: $(ECO_BUILD)/5_repair.odb FORCE
	@$(STAMP) $@ $< eco/final.tcl $(ECO_COMMON)

$(ECO_BUILD)/6_final.odb: export ECO_IN := 5_repair
$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/6_final
	$(call run_eco_stage,6_final,final)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/def2gds.py
	@echo "== eco 6_final.gds"
	$(call def_to_gds,$(ECO_BUILD),$(ECO_LOGS))

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
# Sign-off summaries without the build machine's log folder, and without
# the lock check's N/A line of a checkout that has no lock beside it.
SIGNOFF_LOG_FILTER := sed -e 's/; logs in .*$$//' -e '/^N\/A  *lock /d'
# The ECO's layout picture and short excerpts of its timing, sign-off
# (slack, IR drop, frozen check, goals) and clock-tree difference go to
# runs/eco; the base's sign-off excerpt goes to runs/route. Both need their
# sign-off runs and the ECO's own checks first.
.PHONY: publish-eco
publish-eco: $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory -o $(ECO_BUILD)/6_final.odb FLOW_BUILD=$(ECO_BUILD) LOGS=$(ECO_LOGS) \
	    $(ECO_BUILD)/images/6_final_layout.png
	mkdir -p runs/eco
	cp $(ECO_BUILD)/images/6_final_layout.png runs/eco/layout.png
	cp $(ECO_BUILD)/images/6_final_congestion.png runs/eco/congestion.png
	head -14 $(ECO_BUILD)/reports/6_final_timing.txt > runs/eco/timing.txt
	cp $(ECO_CHECKS)/clock_tree_difference.txt runs/eco/clock_tree_difference.txt
	python3 scripts/signoff_excerpt.py --report $(ECO_SIGNOFF_OUT)/report.json \
	    --title "Sign-off excerpt of slc_eco, written by scripts/signoff_excerpt.py from $(ECO_SIGNOFF_OUT)/report.json" \
	    --output runs/eco/signoff_excerpt.txt
	python3 scripts/signoff_excerpt.py --report $(SIGNOFF_OUT)/report.json \
	    --title "Sign-off excerpt of slc, written by scripts/signoff_excerpt.py from $(SIGNOFF_OUT)/report.json" \
	    --output runs/route/signoff_excerpt.txt
	$(SIGNOFF_LOG_FILTER) $(LOGS)/signoff.log > runs/route/signoff.txt
	$(SIGNOFF_LOG_FILTER) $(LOGS)/signoff_eco.log > runs/eco/signoff.txt
	$(CHECK_OPENROAD) -python scripts/eco_changes.py -- $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb \
	    runs/eco/cell_changes.txt > $(ECO_LOGS)/eco_changes.log 2>&1 || { tail -5 $(ECO_LOGS)/eco_changes.log; exit 1; }

# The release runs of the three revisions, from the repository with the
# lock beside it, each in a folder of its own; their summaries go to runs/.
.PHONY: publish-release
publish-release:
	@mkdir -p $(LOGS)
	status=0; \
	for revision in slc slc_eco slc_frame; do \
	    signoff run signoff/$$revision.toml --release --out build/signoff/$${revision}_release -j $(THREADS) \
	        > $(LOGS)/release_$$revision.log 2>&1 || status=1; \
	done; \
	$(SIGNOFF_LOG_FILTER) $(LOGS)/release_slc.log > runs/route/release.txt; \
	$(SIGNOFF_LOG_FILTER) $(LOGS)/release_slc_eco.log > runs/eco/release.txt; \
	$(SIGNOFF_LOG_FILTER) $(LOGS)/release_slc_frame.log > runs/frame/release.txt; \
	tail -n 1 runs/route/release.txt runs/eco/release.txt runs/frame/release.txt; exit $$status
