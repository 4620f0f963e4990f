# SCAN SHIFT
# Each level's chains are traced in its routed netlist, the top's through the
# engines' own netlist, and then shifted through in four states. The kit's cell
# models are RVT only and a cell's function does not depend on its threshold
# voltage, so the simulation reads copies of the netlists with every LVT and
# SLVT cell named as its RVT twin. The kit's sequential models bring the clock
# gate cell, so the project's own model of it stays out.
CHECKS_DIR ?= build/checks
SCAN_DIR = $(CHECKS_DIR)/scan
scan_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
    $(PLATFORM_DIR)/verilog/stdcell/empty.v
scan_MODELS = rtl/models/fakeram_32x46.sv rtl/models/fakeregfile_64x64.sv

scan_dmt_engine_NETLISTS = build/dmt_engine/final.v
scan_dmt_engine_BENCH = scan_engine_tb
scan_dmt_tx_NETLISTS = build/dmt_tx/final.v build/dmt_engine/final.v
scan_dmt_tx_BENCH = scan_tb

# $(call scan_copy,NETLIST): the RVT copy of a level's netlist.
scan_copy = $(SCAN_DIR)/$(subst /,_,$(1))

# $(call scan_shift,LEVEL): the trace writes each chain's length and inversion
# as plusargs, and the bench passes only with its PASS line.
define scan_shift
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_chains.py --top $(1) --plusargs $(SCAN_DIR)/$(1).args $(scan_$(1)_NETLISTS) \
	    > $(CHECKS_DIR)/scan_$(1).trace || { cat $(CHECKS_DIR)/scan_$(1).trace; exit 1; }
	@$(foreach netlist,$(scan_$(1)_NETLISTS),sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' $(netlist) > $(call scan_copy,$(netlist));)
	@poppy sim --seed 1 --threads 2 -nospecify --timescale 1ns/1ps --top $(scan_$(1)_BENCH) \
	    $(foreach netlist,$(scan_$(1)_NETLISTS),$(call scan_copy,$(netlist))) $(scan_CELLS) $(scan_MODELS) \
	    tests/checks/scan_shift_checker.sv tests/checks/$(scan_$(1)_BENCH).sv -f $(SCAN_DIR)/$(1).args \
	    > $(CHECKS_DIR)/scan_$(1).log 2>&1 && grep -q ": PASS$$" $(CHECKS_DIR)/scan_$(1).log \
	    || { grep -v "^scan" $(CHECKS_DIR)/scan_$(1).log | tail -20; grep "^scan" $(CHECKS_DIR)/scan_$(1).log; \
	    echo "FAIL: $(CHECKS_DIR)/scan_$(1).log"; exit 1; }
	@grep "^scan" $(CHECKS_DIR)/scan_$(1).log
endef

check-scan-dmt_engine: build/.ready build/dmt_engine/final.odb
	$(call scan_shift,dmt_engine)

check-scan-dmt_tx: build/.ready build/dmt_tx/final.odb build/dmt_engine/final.odb
	$(call scan_shift,dmt_tx)

check-scan: check-scan-dmt_engine check-scan-dmt_tx

.PHONY: check-scan-dmt_engine check-scan-dmt_tx check-scan
