# VERSIONS
# Each stage's content sum holds the version of the tool that runs it, so a new
# tool reruns the stage.
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

# SYNTHESIS
# $(call synthesize,LEVEL,OUT): the level's RTL, SDC and black box from the
# level's make include.
synthesize = gatesyn tools/synth.tcl top=$(1) out=$(2) sdc=$($(1)_SDC) \
    threads=$(THREADS) $(if $($(1)_BLACKBOX),blackbox=$($(1)_BLACKBOX)) \
    $(addprefix files=,$($(1)_RTL))

# LAYOUT
# $(call layout,SCRIPT,LOG): one stage script in a fresh session.
layout = laypnr -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# $(call equivalence,LEVEL,NETLIST,FOLDER): the netlist against the RTL, with
# synthesis's hints, scan_en held low and the scan outputs left out.
equivalence = RTL="$($(1)_RTL)" LIBS="$(SLOW_LIB_FILES) $($(1)_SYNTH_LIBS)" BLACKBOX="$($(1)_BLACKBOX)" \
    THREADS=$(THREADS) tools/equivalence.sh $(1) $(2) $(3) build/$(1)/hints
