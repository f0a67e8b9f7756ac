# ===========================================================================
# handoff.mk  Top abstract and the hand-off folders
# ===========================================================================

# ---------------------------------------------------------------------------
# Top abstract
# ---------------------------------------------------------------------------
# Written as the partition's views are, one corner a session. Each corner
# reads the partitions' view of the same corner.
build/albireo_d2d/albireo_d2d.lef: build/albireo_d2d/final.odb flow/scripts/abstract.tcl
	LEVEL=albireo_d2d STAGE_INPUT=$< OUTPUT=$@ VIEW=lef $(OPENROAD) flow/scripts/abstract.tcl > build/albireo_d2d/abstract_lef.log 2>&1
build/albireo_d2d/albireo_d2d_%.lib: build/albireo_d2d/final.odb build/d2d_port/d2d_port_%.lib flow/scripts/abstract.tcl
	LEVEL=albireo_d2d STAGE_INPUT=$< OUTPUT=$@ VIEW=lib CORNERS=$* $(OPENROAD) flow/scripts/abstract.tcl > build/albireo_d2d/abstract_$*.log 2>&1

# ---------------------------------------------------------------------------
# Hand-off folders
# ---------------------------------------------------------------------------
# build/handoff/LEVEL holds each view under the level's name, Liberty and
# SPEF by the kit's corner names. The kit has one set of extraction rules,
# so the three SPEF files are copies of one extraction.
HANDOFF_CORNERS = ss:slow tt:typical ff:fast

handoff_file = $(eval $(1): $(2))$(eval HANDOFF_FILES += $(1))
define handoff_folder
$(call handoff_file,build/handoff/$(1)/$(1).gds,build/$(1)/final.gds)
$(call handoff_file,build/handoff/$(1)/$(1).lef,build/$(1)/$(1).lef)
$(call handoff_file,build/handoff/$(1)/$(1).v,build/$(1)/final.v)
$(call handoff_file,build/handoff/$(1)/$(1)_func.sdc,build/$(1)/final_func.sdc)
$(call handoff_file,build/handoff/$(1)/$(1)_shift.sdc,build/$(1)/final_shift.sdc)
$(call handoff_file,build/handoff/$(1)/$(1).pins.order,flow/$(1)/pins.order)
$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_file,build/handoff/$(1)/$(1)_$(firstword $(subst :, ,$(corner))).lib,build/$(1)/$(1)_$(lastword $(subst :, ,$(corner))).lib) \
  $(call handoff_file,build/handoff/$(1)/$(1)_$(firstword $(subst :, ,$(corner))).spef,build/$(1)/final.spef))
endef
$(foreach level,d2d_port albireo_d2d,$(eval $(call handoff_folder,$(level))))

$(HANDOFF_FILES):
	mkdir -p $(@D)
	cp $< $@
