# ============================================================================
# frame.mk : slot-order ECO on the pin-move revision
# ============================================================================
# Included by the Makefile. The revision slc_frame starts from a copy of
# slc_eco's final database and changes metal and vias only.

FRAME_BUILD  := build/frame
FRAME_STAMPS := $(FRAME_BUILD)/stamps
FRAME_LOGS   := $(FRAME_BUILD)/logs
FRAME_COMMON := eco/scope.tcl flow/views.tcl flow/extract.tcl $(COMMON) flow/slc_flow.sdc $(ECO_SDC)

define run_frame_stage
	@mkdir -p $(FRAME_LOGS) $(FRAME_BUILD)/reports
	@echo "== frame $(1)"
	@start=$$(date +%s); \
	FLOW_BUILD=$(FRAME_BUILD) FUNC_SDC=$(ECO_SDC) $(call WATCH,$(FRAME_LOGS)/$(1).log,$(FRAME_BUILD)/reports) \
	    $(OPENROAD) eco/frame/$(2).tcl \
	    || { tail -20 $(FRAME_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FRAME_LOGS)/runtime.txt
endef

.PHONY: frame
frame: $(FRAME_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FRAME_BUILD)/0_base.odb: $(ECO_BUILD)/6_final.odb $(ECO_SDC)
	@mkdir -p $(FRAME_BUILD)
	cp $(ECO_BUILD)/6_final.odb $@
	cp $(ECO_SDC) $(FRAME_BUILD)/0_base.sdc
	cp $(ECO_SDC) $(FRAME_BUILD)/1_synth.sdc

$(FRAME_STAMPS)/1_connect: $(FRAME_BUILD)/0_base.odb FORCE
	@$(STAMP) $@ $< eco/frame/connect.tcl $(FRAME_COMMON) -- GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)"

$(FRAME_BUILD)/1_connect.odb: $(FRAME_STAMPS)/1_connect
	$(call run_frame_stage,1_connect,connect)

$(FRAME_STAMPS)/2_route: $(FRAME_BUILD)/1_connect.odb FORCE
	@$(STAMP) $@ $< eco/frame/route.tcl eco/wiring.tcl $(FRAME_COMMON)

$(FRAME_BUILD)/2_route.odb: $(FRAME_STAMPS)/2_route
	$(call run_frame_stage,2_route,route)

$(FRAME_STAMPS)/6_final: $(FRAME_BUILD)/2_route.odb FORCE
	@$(STAMP) $@ $< eco/frame/final.tcl $(FRAME_COMMON)

$(FRAME_BUILD)/6_final.odb: $(FRAME_STAMPS)/6_final
	$(call run_frame_stage,6_final,final)

$(FRAME_BUILD)/6_final.gds: $(FRAME_BUILD)/6_final.odb flow/def2gds.py
	@echo "== frame 6_final.gds"
	$(call def_to_gds,$(FRAME_BUILD),$(FRAME_LOGS))

# ----------------------------------------------------------------------------
# Masks
# ----------------------------------------------------------------------------
# Each drawn layer of slc_frame's GDS against slc_eco's, by XOR
$(FRAME_BUILD)/reports/mask_changes.txt: $(FRAME_BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds scripts/mask_changes.py
	@mkdir -p $(@D)
	klayout -zz -r scripts/mask_changes.py -rd before=$(ECO_BUILD)/6_final.gds -rd after=$(FRAME_BUILD)/6_final.gds \
	    -rd map=$(PLATFORM_DIR)/sg13g2.map -rd output=$@ > $(FRAME_LOGS)/mask_changes.log 2>&1 \
	    || { tail -5 $(FRAME_LOGS)/mask_changes.log; rm -f $@; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
# The layout picture, the reconnections, the frame paths, the mask and
# clock-tree comparisons and the sign-off excerpt go to runs/frame.
.PHONY: publish-frame
publish-frame: $(FRAME_BUILD)/6_final.gds mask-changes
	$(MAKE) --no-print-directory -o $(FRAME_BUILD)/6_final.odb FLOW_BUILD=$(FRAME_BUILD) LOGS=$(FRAME_LOGS) \
	    $(FRAME_BUILD)/images/6_final_layout.png
	mkdir -p runs/frame
	cp $(FRAME_BUILD)/images/6_final_layout.png runs/frame/layout.png
	head -14 $(FRAME_BUILD)/reports/6_final_timing.txt > runs/frame/timing.txt
	cp $(FRAME_BUILD)/reports/6_final_frame_paths.txt runs/frame/frame_paths.txt
	cp $(FRAME_BUILD)/reports/frame_connections.txt runs/frame/connections.txt
	cp $(FRAME_BUILD)/reports/mask_changes.txt runs/frame/mask_changes.txt
	cp $(FRAME_CHECKS)/clock_tree_difference.txt runs/frame/clock_tree_difference.txt
	python3 scripts/signoff_excerpt.py --report $(FRAME_SIGNOFF_OUT)/report.json \
	    --title "Sign-off excerpt of slc_frame, written by scripts/signoff_excerpt.py from $(FRAME_SIGNOFF_OUT)/report.json" \
	    --output runs/frame/signoff_excerpt.txt
	$(SIGNOFF_LOG_FILTER) $(LOGS)/signoff_frame.log > runs/frame/signoff.txt
