# SIMULATION
CHECKS_DIR = build/checks

# $(call simulate,BENCH,FILES,LOG): one short bench in four states, which passes only
# with its PASS line, so a bench that stops early fails too.
simulate = poppy sim --seed 1 --threads 2 --top $(1) $(2) > $(3) 2>&1 && grep -q ": PASS$$" $(3) \
    || { cat $(3); echo "FAIL: $(3)"; exit 1; }

# FOUR-STATE OUTPUTS AFTER RESET
# The lists name the RTL. For a netlist, set them to the netlist, the cell models
# and the macro models.
xprop_dmt_tx_FILES ?= $(dmt_tx_RTL) $(wildcard rtl/models/*.sv)
xprop_dmt_engine_FILES ?= $(dmt_engine_RTL) $(wildcard rtl/models/*.sv)

check-xprop-dmt_tx: build/.ready
	@mkdir -p $(CHECKS_DIR)
	@$(call simulate,xprop_tb,$(xprop_dmt_tx_FILES) tests/checks/xprop_tb.sv,$(CHECKS_DIR)/xprop_dmt_tx.log)
	@grep "^xprop" $(CHECKS_DIR)/xprop_dmt_tx.log

check-xprop-dmt_engine: build/.ready
	@mkdir -p $(CHECKS_DIR)
	@$(call simulate,xprop_engine_tb,$(xprop_dmt_engine_FILES) tests/checks/xprop_engine_tb.sv,$(CHECKS_DIR)/xprop_dmt_engine.log)
	@grep "^xprop" $(CHECKS_DIR)/xprop_dmt_engine.log

check-xprop: check-xprop-dmt_tx check-xprop-dmt_engine

# ENGINE PORT TO DAC PIN LATENCY
# The top runs with stand-ins for the engines.
latency_FILES = $(filter-out rtl/engine/%,$(dmt_tx_RTL)) rtl/models/icg_cell_model.sv rtl/models/and_cell_model.sv \
    tests/checks/latency_check_pkg.sv tests/checks/engine_stub.sv tests/checks/latency_tb.sv

check-latency: build/.ready
	@mkdir -p $(CHECKS_DIR)
	@$(call simulate,latency_tb,$(latency_FILES),$(CHECKS_DIR)/latency.log)
	@grep -E "^(latency|FIGURE)" $(CHECKS_DIR)/latency.log

# THRESHOLD VOLTAGE MIX
# VT_STAGE names the netlist of each level that is counted.
VT_STAGE ?= synth

$(foreach level,$(LEVELS),$(eval $(level)-vt: build/$(level)/$(VT_STAGE).v ; python3 scripts/vt_share.py $$<))

check-vt: $(addsuffix -vt,$(LEVELS))

checks: check-xprop check-latency check-vt

.PHONY: check-xprop-dmt_tx check-xprop-dmt_engine check-xprop check-latency check-vt checks \
    $(addsuffix -vt,$(LEVELS))
