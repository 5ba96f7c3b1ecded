# ============================================================================
# qual.mk : quality-1 veto ECO on the slot-order revision
# ============================================================================
# Included by the Makefile. The revision slc_qual starts from a copy of
# slc_frame's final database and changes metal and vias only: the veto is
# built from the base's spare cells.

QUAL_BUILD   := build/qual
QUAL_START   := $(FRAME_BUILD)
QUAL_COMMON  := eco/scope.tcl eco/wiring.tcl eco/qual/veto.tcl flow/views.tcl flow/extract.tcl $(COMMON) \
                flow/slc_flow.sdc $(ECO_SDC)
$(eval $(call metal_only,QUAL,qual))
