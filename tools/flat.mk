# FLAT TIMING
# Both levels flat, and the top alone on the engine's views, in each mode at
# the slow and fast corners, one session a file. The sessions run one after
# another, since a flat one holds the whole block. They read the finished
# engine and top and never build them, so a missing one stops here.
FLAT_DIR = build/checks/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_TOP_NETLIST ?= build/dmt_tx/final.v
FLAT_TOP_SPEF ?= build/dmt_tx/final.spef
FLAT_ENGINE_NETLIST ?= build/dmt_engine/final.v
FLAT_ENGINE_SPEF ?= build/dmt_engine/final.spef
FLAT_ENGINE_VIEWS ?= build/dmt_engine/views
FLAT_TIMING_REPORT ?= build/checks/flat_timing.rpt
FLAT_CLOCK_REPORT ?= build/checks/clock_tree.rpt

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),top.$(mode).$(corner) flat.$(mode).$(corner)))
FLAT_RESULTS = $(addprefix $(FLAT_DIR)/,$(addsuffix .json,$(FLAT_SESSIONS)))
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_SPEF) \
    $(foreach corner,$(FLAT_CORNERS),$(FLAT_ENGINE_VIEWS)/dmt_engine_$(corner).lib)

# $(call flat_env,VIEW,MODE,CORNER)
flat_env = FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) CHECKS_DIR=$(FLAT_DIR) SDC_FILE=constraints/dmt_tx.$(2).sdc \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
    ENGINE_SPEF=$(FLAT_ENGINE_SPEF) ENGINE_LIB=$(FLAT_ENGINE_VIEWS)/dmt_engine_$(3).lib

$(FLAT_DIR)/inputs.sum: FORCE build/.ready
	@for file in $(FLAT_INPUTS); do \
	    test -f $$file || { echo "flat timing: $$file is missing, finish the engine, its views and the top first"; exit 1; }; \
	done
	$(call content_sum,$(FLAT_INPUTS) constraints/dmt_tx.func.sdc constraints/dmt_tx.shift.sdc \
	    flow/flat_timing.tcl flow/asap7.mk tools/flat.mk,$(LAYOUT_VERSION))

# A failed session leaves no result, and an earlier one is removed first.
$(FLAT_DIR)/%.json: $(FLAT_DIR)/inputs.sum
	@rm -f $@
	@echo "flat timing: $* ($(FLAT_DIR)/$*.log)"
	@env $(call flat_env,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*))) \
	    $(call layout,flow/flat_timing.tcl,$(FLAT_DIR)/$*.log) || { tail -20 $(FLAT_DIR)/$*.log; exit 1; }
	@grep "^flat_timing:" $(FLAT_DIR)/$*.log

# Each session waits for the one before it, also under make -j.
flat_previous :=
$(foreach result,$(FLAT_RESULTS),$(if $(flat_previous),$(eval $(result): | $(flat_previous)))$(eval flat_previous := $(result)))

flat-timing: $(FLAT_RESULTS)
	python3 scripts/flat_timing.py $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	    --timing-report $(FLAT_TIMING_REPORT) --clock-report $(FLAT_CLOCK_REPORT)

.PHONY: flat-timing
