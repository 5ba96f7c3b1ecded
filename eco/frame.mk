# ============================================================================
# frame.mk : slot-order ECO on the pin-move revision
# ============================================================================
# Included by the Makefile. The revision slc_frame starts from a copy of
# slc_eco's final database and changes metal and vias only.

FRAME_BUILD  := build/frame
FRAME_START  := $(ECO_BUILD)
FRAME_COMMON := eco/scope.tcl eco/wiring.tcl flow/views.tcl flow/extract.tcl $(COMMON) flow/slc_flow.sdc $(ECO_SDC)
$(eval $(call metal_only,FRAME,frame))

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
