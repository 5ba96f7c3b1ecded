# ============================================================================
# qual_design.mk : patched design of the quality-1 veto revision
# ============================================================================
ifndef FLOW_BUILD
$(error eco/qual_design.mk needs the Makefile's settings: include it after them)
endif

QUAL_DESIGN  := build/qual/design
QUAL_CASES   := $(QUAL_DESIGN)/tests/cases
QUAL_SYNTH   := build/qual/synth
QUAL_CHECKS  := build/checks/qual

# The slot-order patches come first, because slc_qual is built on slc_frame.
QUAL_PATCHES := eco/frame/rtl.patch eco/frame/model.patch eco/frame/tb.patch eco/frame/four_state.patch \
                eco/qual/rtl.patch eco/qual/model.patch eco/qual/tb.patch eco/qual/four_state.patch
QUAL_SOURCES := $(wildcard rtl/*.sv model/*.py tb/* tests/four_state/*)

# Released design file
QUAL_RTL_FILES := $(addprefix $(QUAL_DESIGN)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ifeq ($(strip $(QUAL_RTL_FILES)),)
$(error eco/qual_design.mk: no RTL files read from design.json)
endif

# The veto's own bench run comes after the released ones
QUAL_EXTRA_RUN := +test=veto +seed=11
$(eval $(call patched_design,QUAL,qual))
