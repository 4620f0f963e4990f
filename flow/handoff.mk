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

# PLAIN SDC
# The committed SDC counts port delays from the register nearest the mean
# clock arrival through the sign-off's helper, which another timer lacks. Each
# level and mode is therefore timed on its layout at every corner, and the
# generator writes the SDC of each corner as plain commands with that
# corner's reference register. One register for all three corners left the
# top's late arrival at SS 1.00 ps from the SS register's on release 1.0.1.
HANDOFF_WORK = build/handoff_work
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_SDC_NAMES = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner).sdc)))

# The kit's sequential Liberty, with the clock gates' CLK to GCLK arcs
# freed of their condition on SE, which OpenSTA would otherwise take to stop
# the clock in shift mode. Both the references and the check read these.
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
# $(call handoff_cell_libs,CORNER,LEVEL): cells, SRAMs and the level's macros
handoff_cell_libs = $(foreach lib,$($(call uppercase,$(1))_LIB_FILES),\
        $(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib))) \
    $(SRAM_LIBS) $(if $(filter dmt_tx,$(2)),$(ECO_DIR)/views/dmt_engine_$(1).lib)
uppercase = $(subst slow,SLOW,$(subst typical,TYPICAL,$(subst fast,FAST,$(1))))

$(HANDOFF_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/clock_gate_liberty.py
	@mkdir -p $(@D)
	python3 flow/clock_gate_liberty.py $< $@

handoff_def.dmt_engine = $(ECO_DIR)/final.def
handoff_spef.dmt_engine = $(ECO_DIR)/final.spef
handoff_lefs.dmt_engine = $(SRAM_LEFS)
handoff_def.dmt_tx = build/dmt_tx/final.def
handoff_spef.dmt_tx = build/dmt_tx/final.spef
handoff_lefs.dmt_tx = $(ECO_DIR)/views/dmt_engine.lef

# $(call handoff_sinks,LEVEL,MODE,CORNER)
define handoff_sinks
$(HANDOFF_WORK)/$(1).$(2).$(3).sinks: $(handoff_def.$(1)) $(handoff_spef.$(1)) $(handoff_lefs.$(1)) \
        $(call handoff_cell_libs,$(3),$(1)) constraints/$(1).$(2).sdc flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@echo "handoff sdc: $(1) $(2) $(3) ($(HANDOFF_WORK)/$(1).$(2).$(3).log)"
	@env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DEF=$(handoff_def.$(1)) \
	    HANDOFF_SPEF=$(handoff_spef.$(1)) ADDITIONAL_LEFS="$(handoff_lefs.$(1))" \
	    HANDOFF_LIBS="$(strip $(call handoff_cell_libs,$(3),$(1)))" SDC_FILE=constraints/$(1).$(2).sdc \
	    HANDOFF_SINKS=$$@ HANDOFF_BODY=$(HANDOFF_WORK)/$(1).$(2).$(3).body.sdc \
	    openroad -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/$(1).$(2).$(3).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).$(2).$(3).log; exit 1; }
endef

# $(call handoff_sdc,LEVEL,MODE,CORNER)
define handoff_sdc
$(HANDOFF_WORK)/$(1).$(2).$(3).body.sdc: $(HANDOFF_WORK)/$(1).$(2).$(3).sinks ;

$(HANDOFF_DIR)/$(1).$(2).$(3).sdc: $(HANDOFF_WORK)/$(1).$(2).$(3).sinks $(HANDOFF_WORK)/$(1).$(2).$(3).body.sdc \
        flow/handoff_sdc.py
	@mkdir -p $$(@D)
	python3 flow/handoff_sdc.py --level $(1) --mode $(2) --corner $(3) \
	    --sinks $(HANDOFF_WORK)/$(1).$(2).$(3).sinks --body $(HANDOFF_WORK)/$(1).$(2).$(3).body.sdc \
	    --source "constraints/$(1).$(2).sdc (SHA-256 $$$$(sha256sum constraints/$(1).$(2).sdc | cut -c1-16))" \
	    --layout "$(handoff_def.$(1)) (SHA-256 $$$$(sha256sum $(handoff_def.$(1)) | cut -c1-16))" \
	    --output $$@
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sinks,$(level),$(mode),$(corner))))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# SDC CHECK
# Each SDC is read into OpenSTA with the hand-off's own netlist, Liberty and
# SPEF, in a session without the helper. Every path that the sign-off reports
# from or to a port, on the same layout at SS, TT and FF, must come within 1 ps
# of the same path in that session, and every port delay must have the clock,
# value and reference register of the constraints as the sign-off read them,
# since the sign-off reports some inputs at no path. The late change's whole runs (make signoff)
# give those slacks and constraints.
HANDOFF_SIGNOFF ?= build/signoff
handoff_signoff_name.dmt_engine = dmt_engine_eco
handoff_signoff_name.dmt_tx = dmt_tx_eco
handoff_corner_name.slow = SS
handoff_corner_name.typical = TT
handoff_corner_name.fast = FF
# The session reads the engine's Liberty from the hand-off folder.
handoff_check_libs = $(subst $(ECO_DIR)/views/,$(HANDOFF_DIR)/,$(call handoff_cell_libs,$(1),$(2)))

# $(call handoff_check,LEVEL,MODE,CORNER)
define handoff_check
$(HANDOFF_WORK)/$(1).$(2).$(3).slacks: $(addprefix $(HANDOFF_DIR)/,$(1).v $(1).spef $(1).$(2).$(3).sdc) \
        $(call handoff_check_libs,$(3),$(1)) flow/handoff_timing.tcl
	@echo "handoff check: $(1) $(2) $(3) ($(HANDOFF_WORK)/$(1).$(2).$(3).check.log)"
	@env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_LIBS="$(strip $(call handoff_check_libs,$(3),$(1)))" HANDOFF_SLACKS=$$@ \
	    sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff_timing.tcl \
	    > $(HANDOFF_WORK)/$(1).$(2).$(3).check.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).$(2).$(3).check.log; exit 1; }
	@grep -q "^handoff_timing: " $(HANDOFF_WORK)/$(1).$(2).$(3).check.log \
	    || { tail -20 $(HANDOFF_WORK)/$(1).$(2).$(3).check.log; rm -f $$@; exit 1; }

$(HANDOFF_WORK)/$(1).$(2).$(3).compare: $(HANDOFF_WORK)/$(1).$(2).$(3).slacks scripts/handoff_slacks.py \
        $(addprefix $(HANDOFF_SIGNOFF)/$(handoff_signoff_name.$(1))/timing/$(2)/$(handoff_corner_name.$(3))/,sta.tsv effective.sdc)
	python3 scripts/handoff_slacks.py --label "$(1) $(2) $(handoff_corner_name.$(3))" --handoff $$< \
	    --signoff $(HANDOFF_SIGNOFF)/$(handoff_signoff_name.$(1))/timing/$(2)/$(handoff_corner_name.$(3))/sta.tsv \
	    --sdc $(HANDOFF_DIR)/$(1).$(2).$(3).sdc \
	    --signoff-sdc $(HANDOFF_SIGNOFF)/$(handoff_signoff_name.$(1))/timing/$(2)/$(handoff_corner_name.$(3))/effective.sdc \
	    --report $$@
endef

HANDOFF_CHECKS = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_WORK)/$(level).$(mode).$(corner).compare)))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_check,$(level),$(mode),$(corner))))))

$(HANDOFF_WORK)/sdc_check.tsv: $(HANDOFF_CHECKS)
	@{ printf 'level mode corner\tcheck\tports matched\tports held to their endpoints\tworst, ours (ps)\tport\tworst, sign-off (ps)\tport\tlargest difference (ps)\n'; \
	    cat $^; } > $@
	@column -t -s "$$(printf '\t')" $@

# The sums are written in sha256sum's own format, so that the folder checks
# itself with sha256sum -c MANIFEST. It is written only once the SDC check
# has passed.
$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(handoff_names) $(HANDOFF_SDC_NAMES)) $(HANDOFF_WORK)/sdc_check.tsv
	cd $(HANDOFF_DIR) && sha256sum $(handoff_names) $(HANDOFF_SDC_NAMES) > MANIFEST.new
	@mv $@.new $@
	@echo "handoff: $(words $(handoff_names) $(HANDOFF_SDC_NAMES)) files in $(HANDOFF_DIR)"

handoff: $(HANDOFF_DIR)/MANIFEST
.PHONY: handoff
