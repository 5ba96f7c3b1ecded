# ============================================================================
# views.mk : hand-off views of the four revisions
# ============================================================================
ifndef FLOW_BUILD
$(error mk/views.mk needs the Makefile's settings: include it after them)
endif

VIEWS          := build/views
VIEW_REVISIONS := slc slc_eco slc_frame slc_qual

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------
# Each revision has its final database folder, its mode SDCs, and its
# sign-off output in build/signoff/REVISION.
slc_DB              := $(FLOW_BUILD)
slc_func_SDC        := $(FUNC_SDC)
slc_shift_SDC       := constraints/slc_shift.sdc

slc_eco_DB          := build/eco
slc_eco_func_SDC    := build/eco/constraints/slc_func.sdc
slc_eco_shift_SDC   := constraints/slc_shift.sdc

slc_frame_DB        := build/frame
slc_frame_func_SDC  := build/eco/constraints/slc_func.sdc
slc_frame_shift_SDC := constraints/slc_shift.sdc

slc_qual_DB         := build/qual
slc_qual_func_SDC   := build/eco/constraints/slc_func.sdc
slc_qual_shift_SDC  := constraints/slc_shift.sdc

# Sign-off's parasitics, one file a corner
CORNER_slow := slow_1p08V_125C
CORNER_typ  := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C

VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift

.PHONY: views $(foreach revision,$(VIEW_REVISIONS),views-$(revision) pin-order-$(revision))
views: $(foreach revision,$(VIEW_REVISIONS),views-$(revision))

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------
# $(1) is the revision. Scripts get their files by environment variables
# and write a log each into build/views/logs/REVISION.
define revision_views
views-$(1): $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_pwr.v \
        $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_$(corner).spef) \
        $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc) $(VIEWS)/$(1)/$(1)_pin_order.txt
	@echo "== $(1) clock-to-output"
	@MODEL_SLOW=$(VIEWS)/$(1)/$(1)_slow.lib MODEL_TYP=$(VIEWS)/$(1)/$(1)_typ.lib \
	    MODEL_FAST=$(VIEWS)/$(1)/$(1)_fast.lib MODEL_REPORT=$(VIEWS)/logs/$(1)/clock_to_output.txt \
	    tclsh scripts/views/check_models.tcl

pin-order-$(1): $(VIEWS)/$(1)/$(1)_pin_order.txt

# Sign-off empties its output folder when it starts, so a report older than
# the database means the parasitics are of another layout.
build/signoff/$(1)/report.json: $($(1)_DB)/6_final.odb
	@echo "views: $$@ is missing or older than $$<; run the sign-off of $(1) first" >&2
	@exit 1

# Layout and netlist
$(VIEWS)/$(1)/$(1).gds: $($(1)_DB)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).v: $($(1)_DB)/6_final.odb
	@mkdir -p $$(@D)
	@test -f $($(1)_DB)/6_final.v || { echo "views: no $($(1)_DB)/6_final.v beside the database" >&2; exit 1; }
	cp $($(1)_DB)/6_final.v $$@

$(VIEWS)/$(1)/$(1)_pwr.v: $($(1)_DB)/6_final.odb scripts/views/power_netlist.tcl
	@mkdir -p $$(@D) $(VIEWS)/logs/$(1)
	@echo "== $$(@F)"
	@VIEW_DB=$$< VIEW_NETLIST=$$@ $$(OPENROAD) scripts/views/power_netlist.tcl \
	    > $(VIEWS)/logs/$(1)/power_netlist.log 2>&1 \
	    || { tail -5 $(VIEWS)/logs/$(1)/power_netlist.log; rm -f $$@; exit 1; }

# Pin order, read from the database alone
$(VIEWS)/$(1)/$(1)_pin_order.txt: $($(1)_DB)/6_final.odb scripts/pin_order.tcl
	@mkdir -p $$(@D) $(VIEWS)/logs/$(1)
	@echo "== $$(@F)"
	@PIN_ORDER_DB=$$< PIN_ORDER_FILE=$$@ $$(OPENROAD) scripts/pin_order.tcl \
	    > $(VIEWS)/logs/$(1)/pin_order.log 2>&1 \
	    || { tail -5 $(VIEWS)/logs/$(1)/pin_order.log; rm -f $$@; exit 1; }

# Abstract, then read back alone and held to the DEF's pins
$(VIEWS)/$(1)/$(1).lef: $($(1)_DB)/6_final.odb $(VIEWS)/$(1)/$(1)_pin_order.txt \
        scripts/views/abstract.tcl scripts/views/check_abstract.tcl
	@mkdir -p $$(@D) $(VIEWS)/logs/$(1)
	@echo "== $$(@F)"
	@VIEW_DB=$$< VIEW_LEF=$$@ $$(OPENROAD) scripts/views/abstract.tcl \
	    > $(VIEWS)/logs/$(1)/abstract.log 2>&1 \
	    || { tail -5 $(VIEWS)/logs/$(1)/abstract.log; rm -f $$@; exit 1; }
	@CHECK_LEF=$$@ CHECK_DEF=$($(1)_DB)/6_final.def CHECK_PIN_ORDER=$(VIEWS)/$(1)/$(1)_pin_order.txt \
	    $$(OPENROAD) scripts/views/check_abstract.tcl > $(VIEWS)/logs/$(1)/check_abstract.log 2>&1 \
	    || { tail -5 $(VIEWS)/logs/$(1)/check_abstract.log; rm -f $$@; exit 1; }
	@grep -E '^outline|pins match' $(VIEWS)/logs/$(1)/check_abstract.log | sed 's/^/$$(@F)  /'

# Parasitics as sign-off extracted them
$(VIEWS)/$(1)/$(1)_%.spef: build/signoff/$(1)/report.json
	@mkdir -p $$(@D)
	@test -f build/signoff/$(1)/parasitics/$$(CORNER_$$*).spef \
	    || { echo "views: sign-off left no build/signoff/$(1)/parasitics/$$(CORNER_$$*).spef" >&2; exit 1; }
	cp build/signoff/$(1)/parasitics/$$(CORNER_$$*).spef $$@

# Timing model of one corner, in a session of its own, from the standalone
# functional SDC
$(VIEWS)/$(1)/$(1)_%.lib: $(VIEWS)/$(1)/$(1)_func.sdc $($(1)_DB)/6_final.odb build/signoff/$(1)/report.json \
        scripts/views/timing_model.tcl
	@mkdir -p $$(@D) $(VIEWS)/logs/$(1)
	@echo "== $$(@F)"
	@VIEW_DB=$($(1)_DB)/6_final.odb VIEW_SPEF=build/signoff/$(1)/parasitics/$$(CORNER_$$*).spef \
	    VIEW_SDC=$$< VIEW_CORNER=$$* VIEW_LIB=$$@ VIEW_LIBRARY=$(1)_$$* \
	    $$(OPENROAD) scripts/views/timing_model.tcl > $(VIEWS)/logs/$(1)/model_$$*.log 2>&1 \
	    || { tail -5 $(VIEWS)/logs/$(1)/model_$$*.log; rm -f $$@; exit 1; }
endef

# ----------------------------------------------------------------------------
# Standalone SDC of one mode
# ----------------------------------------------------------------------------
# $(1) is the revision and $(2) the mode. The SDC is written at the slow
# corner and read back in a fresh session, which must give the same slack.
define mode_constraints
$(VIEWS)/$(1)/$(1)_$(2).sdc: $($(1)_$(2)_SDC) $($(1)_DB)/6_final.odb build/signoff/$(1)/report.json \
        scripts/views/constraints.tcl scripts/views/check_constraints.tcl
	@mkdir -p $$(@D) $(VIEWS)/logs/$(1)
	@echo "== $$(@F)"
	@VIEW_DB=$($(1)_DB)/6_final.odb VIEW_SPEF=build/signoff/$(1)/parasitics/$(CORNER_slow).spef \
	    VIEW_MODE_SDC=$($(1)_$(2)_SDC) VIEW_SDC=$$@ VIEW_SLACK=$(VIEWS)/logs/$(1)/$(2)_slack.txt \
	    $$(OPENROAD) scripts/views/constraints.tcl > $(VIEWS)/logs/$(1)/$(2)_sdc.log 2>&1 \
	    || { tail -5 $(VIEWS)/logs/$(1)/$(2)_sdc.log; rm -f $$@; exit 1; }
	@CHECK_DB=$($(1)_DB)/6_final.odb CHECK_SPEF=build/signoff/$(1)/parasitics/$(CORNER_slow).spef \
	    CHECK_SDC=$$@ CHECK_SLACK=$(VIEWS)/logs/$(1)/$(2)_slack.txt \
	    $$(OPENROAD) scripts/views/check_constraints.tcl > $(VIEWS)/logs/$(1)/$(2)_sdc_check.log 2>&1 \
	    || { tail -5 $(VIEWS)/logs/$(1)/$(2)_sdc_check.log; rm -f $$@; exit 1; }
	@grep -E '^(setup|hold) ' $(VIEWS)/logs/$(1)/$(2)_sdc_check.log | sed 's/^/$$(@F)  /'
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call revision_views,$(revision))))
$(foreach revision,$(VIEW_REVISIONS),$(foreach mode,$(VIEW_MODES),$(eval $(call mode_constraints,$(revision),$(mode)))))
