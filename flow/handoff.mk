# HAND-OFF
# The design after the late change, under plain names: the patched engine's
# layout, views, netlist and SPEF, the top streamed with it, and the top's own
# netlist and SPEF, which the change leaves as they are (the engine is a
# macro there).
HANDOFF_DIR = build/handoff

HANDOFF_FILES = \
    dmt_engine.gds:$(ECO_DIR)/final.gds \
    dmt_engine.lef:$(ECO_DIR)/views/dmt_engine.lef \
    $(foreach corner,slow typical fast,dmt_engine_$(corner).lib:$(ECO_DIR)/views/dmt_engine_$(corner).lib) \
    dmt_engine.v:$(ECO_DIR)/final.v \
    dmt_engine.spef:$(ECO_DIR)/final.spef \
    dmt_tx.gds:$(TOP_ECO_DIR)/final.gds \
    dmt_tx.v:build/dmt_tx/final.v \
    dmt_tx.spef:build/dmt_tx/final.spef \
    $(foreach level,$(LEVELS),$(foreach mode,func shift,$(level).$(mode).sdc:constraints/$(level).$(mode).sdc)) \
    integration.rst:doc/integration.rst

# The patched engine's Liberty files come from a pattern rule and are reached
# through the LEF's rule, which has no recipe, so make takes them for
# intermediate files. Checked that way inside the list below, they made the
# reassembled top's GDS look out of date with nothing changed.
.NOTINTERMEDIATE: $(addprefix $(ECO_DIR)/views/dmt_engine_,slow.lib typical.lib fast.lib)

handoff_names = $(foreach file,$(HANDOFF_FILES),$(firstword $(subst :, ,$(file))))

$(foreach file,$(HANDOFF_FILES),$(eval $(HANDOFF_DIR)/$(file)))

$(addprefix $(HANDOFF_DIR)/,$(handoff_names)):
	@mkdir -p $(@D)
	cp $^ $@

# The sums are written in sha256sum's own format, so that the folder checks
# itself with sha256sum -c MANIFEST.
$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(handoff_names))
	cd $(HANDOFF_DIR) && sha256sum $(handoff_names) > MANIFEST.new
	@mv $@.new $@
	@echo "handoff: $(words $(handoff_names)) files in $(HANDOFF_DIR)"

handoff: $(HANDOFF_DIR)/MANIFEST
.PHONY: handoff
