# ============================================================================
# metal_only.mk : stages of a metal-only revision
# ============================================================================
# A metal-only revision starts from a copy of another revision's final
# database and runs eco/NAME/connect.tcl, route.tcl and final.tcl, then
# streams its GDS and compares its masks with the start's. Each revision
# sets PREFIX_BUILD, PREFIX_START (the start's build folder) and
# PREFIX_COMMON (the files every stage reads), then calls
# $(eval $(call metal_only,PREFIX,name)).

define metal_only
$(1)_STAMPS := $$($(1)_BUILD)/stamps
$(1)_LOGS   := $$($(1)_BUILD)/logs

.PHONY: $(2)
$(2): $$($(1)_BUILD)/6_final.gds

$$($(1)_BUILD)/0_base.odb: $$($(1)_START)/6_final.odb $$(ECO_SDC)
	@mkdir -p $$($(1)_BUILD)
	cp $$($(1)_START)/6_final.odb $$@
	cp $$(ECO_SDC) $$($(1)_BUILD)/0_base.sdc
	cp $$(ECO_SDC) $$($(1)_BUILD)/1_synth.sdc

$$($(1)_STAMPS)/1_connect: $$($(1)_BUILD)/0_base.odb FORCE
	@$$(STAMP) $$@ $$< eco/$(2)/connect.tcl $$($(1)_COMMON) \
	    -- GRT_ADJUSTMENTS="$$(GRT_ADJUSTMENTS)" MATCH_SEGMENTS=$$(MATCH_SEGMENTS)

$$($(1)_STAMPS)/2_route: $$($(1)_BUILD)/1_connect.odb FORCE
	@$$(STAMP) $$@ $$< eco/$(2)/route.tcl $$($(1)_COMMON)

$$($(1)_STAMPS)/6_final: $$($(1)_BUILD)/2_route.odb FORCE
	@$$(STAMP) $$@ $$< eco/$(2)/final.tcl $$($(1)_COMMON)

$$($(1)_BUILD)/1_connect.odb: $$($(1)_STAMPS)/1_connect
	$$(call metal_only_stage,$(1),$(2),1_connect,connect)

$$($(1)_BUILD)/2_route.odb: $$($(1)_STAMPS)/2_route
	$$(call metal_only_stage,$(1),$(2),2_route,route)

$$($(1)_BUILD)/6_final.odb: $$($(1)_STAMPS)/6_final
	$$(call metal_only_stage,$(1),$(2),6_final,final)

$$($(1)_BUILD)/6_final.gds: $$($(1)_BUILD)/6_final.odb flow/def2gds.py
	@echo "== $(2) 6_final.gds"
	$$(call def_to_gds,$$($(1)_BUILD),$$($(1)_LOGS))

# Each drawn layer of the GDS against the start's, by XOR
$$($(1)_BUILD)/reports/mask_changes.txt: $$($(1)_BUILD)/6_final.gds $$($(1)_START)/6_final.gds scripts/mask_changes.py
	@mkdir -p $$(@D)
	klayout -zz -r scripts/mask_changes.py -rd before=$$($(1)_START)/6_final.gds -rd after=$$($(1)_BUILD)/6_final.gds \
	    -rd map=$$(PLATFORM_DIR)/sg13g2.map -rd output=$$@ > $$($(1)_LOGS)/mask_changes.log 2>&1 \
	    || { tail -5 $$($(1)_LOGS)/mask_changes.log; rm -f $$@; exit 1; }
	@cat $$@
endef

# metal_only_stage PREFIX,name,STAGE,script: one stage under the watcher
define metal_only_stage
	@mkdir -p $($(1)_LOGS) $($(1)_BUILD)/reports
	@echo "== $(2) $(3)"
	@start=$$(date +%s); \
	FLOW_BUILD=$($(1)_BUILD) FUNC_SDC=$(ECO_SDC) $(call WATCH,$($(1)_LOGS)/$(3).log,$($(1)_BUILD)/reports) \
	    $(OPENROAD) eco/$(2)/$(4).tcl \
	    || { tail -20 $($(1)_LOGS)/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $($(1)_LOGS)/runtime.txt
endef
