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

# MUTANT PROOFS
# Survivors of the mutants check that change no output are proved equal to the RTL, each
# from its patch tests/cases/mutant_N.patch and at the module named here. A mutant that
# changes an output must fail, as 92 does at its synchronizer:
#   make mutant-proof-92 MUTANT_PROOFS=92:dmt_sync
MUTANT_PROOFS = 1:dmt_reset_sync 8:dmt_engine 20:dmt_engine 94:dmt_engine 109:dmt_engine
# The engine is compared after 16 cycles of both resets, which pass the synchronizers and
# flush the front end, and its datapath registers, which have no reset, may hold any value
# after it. The front end's reset of 12 cycles serves the same purpose.
mutant_clocks_dmt_engine = 'clk', 'ring_clk'
mutant_constants_dmt_engine = scan_en: 0
mutant_reset_dmt_engine = rst_n: 0, ring_rst_n: 0
mutant_reset_cycles_dmt_engine = 16
mutant_unset_dmt_engine = chosen_after_reset
mutant_clocks_dmt_frontend = 'clk'
mutant_constants_dmt_frontend = scan_en: 0
mutant_reset_dmt_frontend = rst_sync_n: 0
mutant_reset_cycles_dmt_frontend = 12
mutant_clocks_dmt_reset_sync = 'clk'
mutant_clocks_dmt_sync = 'clk'
mutant_reset_dmt_sync = rst_sync_n: 0

mutant_proof = env $(call level_env,dmt_engine) ADDITIONAL_LEFS="$(dmt_engine_SYNTH_LEFS)" \
    ADDITIONAL_LIBS="$(dmt_engine_SYNTH_LIBS)" RTL="$(dmt_engine_RTL)" \
    LIBS="$(SLOW_LIB_FILES) $(dmt_engine_SYNTH_LIBS)" SDC=$(dmt_engine_SDC) THREADS=$(THREADS) \
    CLOCKS="$(mutant_clocks_$(2))" CONSTANTS="$(mutant_constants_$(2))" \
    RESET="$(mutant_reset_$(2))" RESET_CYCLES=$(or $(mutant_reset_cycles_$(2)),4) \
    MODE=$(if $(mutant_reset_$(2)),reset,replace) UNSET=$(mutant_unset_$(2)) \
    tools/mutant_proof.sh $(2) tests/cases/mutant_$(1).patch build/mutants/proof_$(1)

mutant-proof-%: build/.ready
	@echo "mutant proof: $* (build/mutants/proof_$*.log)"
	@mkdir -p build/mutants
	@$(call mutant_proof,$*,$(lastword $(subst :, ,$(filter $*:%,$(MUTANT_PROOFS))))) \
	    > build/mutants/proof_$*.log 2>&1 || { tail -3 build/mutants/proof_$*.log; exit 1; }
	@grep "Verdict" build/mutants/proof_$*.log

check-mutant-proofs: $(foreach item,$(MUTANT_PROOFS),mutant-proof-$(firstword $(subst :, ,$(item))))

.PHONY: check-mutant-proofs
