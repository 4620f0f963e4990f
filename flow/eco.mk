# PATCHED COPY
# The late change leaves the frozen sources as they are. Its patches in eco/
# are applied, in name order, to a copy of the sources under build/eco/src/,
# and the copy's vectors are made again from its own model.
ECO_SOURCES = $(sort $(wildcard rtl/*/*.sv model/*.py model/dmt_model/*.py tb/*.sv tests/cases/*) \
    designs/dmt_engine.json designs/dmt_tx.json)
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPY = build/eco/src

build/eco/src.sum: FORCE build/.ready
	$(call content_sum,$(ECO_SOURCES) $(ECO_PATCHES),)

build/eco/src/.ready: build/eco/src.sum
	@rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	@cp -r --parents $(ECO_SOURCES) $(ECO_COPY)
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: $$patch"; \
	    patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_COPY) < $$patch || exit 1; \
	done
	python3 $(ECO_COPY)/tests/cases/generate.py
	@touch $@

eco-source: build/eco/src/.ready

# The copy's model tests, the mean error of both quantizers among them.
eco-model: build/eco/src/.ready
	python3 -m pytest -q -s -p no:cacheprovider $(ECO_COPY)/model
.PHONY: eco-source eco-model

# SYNTHESIS OF THE COPY
# The engine's own synthesis settings on the patched RTL. The functional patch
# is the fan-in of the registers whose logic the RTL change touches, taken
# from this netlist.
dmt_engine_eco_RTL := $(addprefix $(ECO_COPY)/,$(dmt_engine_RTL))
ECO_DIR = build/dmt_engine_eco

$(ECO_DIR)/synth.sum: FORCE build/eco/src/.ready
	$(call content_sum,$(dmt_engine_eco_RTL) $(dmt_engine_SDC) tools/synth.tcl $(call settings,dmt_engine),$(SYNTHESIS_VERSION) $(dmt_engine_SETTINGS))

# The patched list stays private to this target: inherited by the
# prerequisites, it would reach the signed-off engine's synthesis through the
# stages below and rebuild it from the patched RTL.
$(ECO_DIR)/synth.v: private dmt_engine_RTL := $(dmt_engine_eco_RTL)
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.sum
	@mkdir -p $(ECO_DIR)/logs
	@echo "synthesis: dmt_engine, patched ($(ECO_DIR)/logs/synth.log)"
	@env $(call eco_env) ADDITIONAL_LEFS="$(dmt_engine_SYNTH_LEFS)" ADDITIONAL_LIBS="$(dmt_engine_SYNTH_LIBS)" \
	    $(call synthesize,dmt_engine,$(ECO_DIR)) > $(ECO_DIR)/logs/synth.log 2>&1
	@grep -E "FLOW-040|FLOW-042" $(ECO_DIR)/logs/synth.log || true

# The engine's layout environment, with the stage's own results folder.
eco_env = $(call level_env,dmt_engine) RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports

# FUNCTIONAL PATCH ON THE ROUTED ENGINE
# The patch starts from the signed-off database, the routed and filled engine.
# The registers named below keep their names through synthesis, so their
# fan-in in the new netlist replaces their fan-in in the database.
ECO_START = build/dmt_engine/final.odb
ECO_REGISTERS = u_backend.smp_data[*]* u_backend.tail_data[*]*

$(ECO_DIR)/route.sum: FORCE $(ECO_DIR)/synth.v $(ECO_START)
	$(call content_sum,build/dmt_engine/finish.sum $(ECO_DIR)/synth.v flow/quantizer_eco.tcl flow/eco_cone.py $(call layout_scripts,dmt_engine),$(LAYOUT_VERSION) $(dmt_engine_SETTINGS) $(ECO_REGISTERS))

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.sum
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	python3 flow/eco_cone.py --netlist $(ECO_DIR)/synth.v --reference build/dmt_engine/final.v \
	    --registers '$(ECO_REGISTERS)' $(addprefix --lef ,$(SC_LEF) $(dmt_engine_LEFS)) \
	    --output $(ECO_DIR)/cone.tcl > $(ECO_DIR)/logs/cone.log
	@head -1 $(ECO_DIR)/logs/cone.log
	@echo "eco: dmt_engine ($(ECO_DIR)/logs/eco.log)"
	@env $(call eco_env) ECO_START=$(ECO_START) ECO_CONE=$(ECO_DIR)/cone.tcl \
	    $(call layout,flow/quantizer_eco.tcl,$(ECO_DIR)/logs/eco.log)
	@grep -E "^eco:" $(ECO_DIR)/logs/eco.log || true

# TIMING ECO, FILL, VIEWS AND GDS
# The engine's own timing ECO, finishing, view and stream steps on the
# patched database, each on the sign-off's extraction of its DEF.
eco_extract = env $(call eco_env) EXTRACT_DEF=$(ECO_DIR)/$(1).def EXTRACT_SPEF=$(ECO_DIR)/$(1).spef \
    openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(ECO_DIR)/logs/$(1)_extract.log 2>&1 \
    || { tail -20 $(ECO_DIR)/logs/$(1)_extract.log; exit 1; }

$(ECO_DIR)/timing_eco.sum: FORCE $(ECO_DIR)/route.odb
	$(call content_sum,$(ECO_DIR)/route.sum flow/extract.tcl flow/timing_eco.tcl $(call layout_scripts,dmt_engine),$(LAYOUT_VERSION) $(EXTRACTION_VERSION) $(dmt_engine_SETTINGS) $(dmt_engine_TIMING_ECO_SETTINGS))

$(ECO_DIR)/timing_eco.odb: $(ECO_DIR)/timing_eco.sum
	@echo "timing_eco: dmt_engine, patched ($(ECO_DIR)/logs/timing_eco.log)"
	@$(call eco_extract,route)
	@env $(call eco_env) $(call layout,flow/timing_eco.tcl,$(ECO_DIR)/logs/timing_eco.log)
	@grep -E "^timing_eco:" $(ECO_DIR)/logs/timing_eco.log || true

$(ECO_DIR)/finish.sum: FORCE $(ECO_DIR)/timing_eco.odb
	$(call content_sum,$(ECO_DIR)/timing_eco.sum flow/finish.tcl flow/extract.tcl flow/finish_timing.tcl flow/engine_clock_pins.tcl flow/pin_skew_dmt_engine.sdc $(call layout_scripts,dmt_engine),$(LAYOUT_VERSION) $(EXTRACTION_VERSION) $(dmt_engine_SETTINGS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/finish.sum
	@echo "finish: dmt_engine, patched ($(ECO_DIR)/logs/finish.log)"
	@env $(call eco_env) $(call layout,flow/finish.tcl,$(ECO_DIR)/logs/finish.log)
	@$(call eco_extract,final)
	@env $(call eco_env) $(call layout,flow/finish_timing.tcl,$(ECO_DIR)/logs/finish_timing.log)
	@grep -E "^finish:" $(ECO_DIR)/logs/finish_timing.log || true

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/views.sum: FORCE $(ECO_DIR)/final.odb
	$(call content_sum,$(ECO_DIR)/finish.sum flow/abstract.tcl $(call layout_scripts,dmt_engine) $(dmt_engine_SDC),$(LAYOUT_VERSION))

$(ECO_DIR)/views/dmt_engine_%.lib: $(ECO_DIR)/views.sum
	@echo "views: dmt_engine $*, patched ($(ECO_DIR)/logs/views_$*.log)"
	@env $(call eco_env) VIEW_CORNER=$* $(call layout,flow/abstract.tcl,$(ECO_DIR)/logs/views_$*.log)

$(ECO_DIR)/views/dmt_engine.lef: $(ECO_DIR)/views/dmt_engine_slow.lib

$(ECO_DIR)/gds.sum: FORCE $(ECO_DIR)/final.odb
	$(call content_sum,$(ECO_DIR)/finish.sum flow/gds_merge.py $(call settings,dmt_engine),$(GDS_VERSION))

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.sum
	@echo "gds: dmt_engine, patched ($(ECO_DIR)/logs/gds.log)"
	@python3 flow/gds_merge.py --tech $(KLAYOUT_TECH) --top dmt_engine --black-boxes "$(GDS_BLACK_BOXES)" \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(dmt_engine_LEFS)) $(addprefix --gds ,$(SC_GDS) $(dmt_engine_GDS)) \
	    $(ECO_DIR)/final.def $@ > $(ECO_DIR)/logs/gds.log 2>&1 || { cat $(ECO_DIR)/logs/gds.log; exit 1; }
	@grep "^gds_merge: build" $(ECO_DIR)/logs/gds.log

# EQUIVALENCE
# The patched database's netlist against the patched RTL, with the hints of
# the copy's synthesis. The signed-off engine's hints left the proof
# inconclusive after 18 minutes.
$(ECO_DIR)/equivalence.sum: FORCE $(ECO_DIR)/final.odb
	$(call content_sum,$(ECO_DIR)/final.v $(ECO_DIR)/synth.sum tools/equivalence.sh tools/drop_ports.py,$(EQUIVALENCE_VERSION))

$(ECO_DIR)/equivalence.txt: $(ECO_DIR)/equivalence.sum
	@echo "equivalence: dmt_engine, patched ($(ECO_DIR)/equivalence/)"
	@RTL="$(dmt_engine_eco_RTL)" LIBS="$(SLOW_LIB_FILES) $(dmt_engine_SYNTH_LIBS)" THREADS=$(THREADS) \
	    tools/equivalence.sh dmt_engine $(ECO_DIR)/final.v $(ECO_DIR)/equivalence $(ECO_DIR)/hints \
	    > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@ && tail -3 $@

dmt_engine-eco-equivalence: $(ECO_DIR)/equivalence.txt
.PHONY: dmt_engine-eco-equivalence

# REASSEMBLED TOP
# The signed-off top's routed DEF, streamed with the patched engine's layout.
# Nothing of the top changes, since the engine keeps its outline and pins.
TOP_ECO_DIR = build/dmt_tx_eco

$(TOP_ECO_DIR)/gds.sum: FORCE build/dmt_tx/final.odb $(ECO_DIR)/final.gds
	$(call content_sum,build/dmt_tx/finish.sum $(ECO_DIR)/gds.sum flow/gds_merge.py $(call settings,dmt_tx),$(GDS_VERSION))

$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/gds.sum $(ECO_DIR)/views/dmt_engine.lef
	@mkdir -p $(TOP_ECO_DIR)/logs
	@echo "gds: dmt_tx with the patched engine ($(TOP_ECO_DIR)/logs/gds.log)"
	@python3 flow/gds_merge.py --tech $(KLAYOUT_TECH) --top dmt_tx --black-boxes "$(GDS_BLACK_BOXES)" \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ECO_DIR)/views/dmt_engine.lef) $(addprefix --gds ,$(SC_GDS) $(ECO_DIR)/final.gds) \
	    build/dmt_tx/final.def $@ > $(TOP_ECO_DIR)/logs/gds.log 2>&1 || { cat $(TOP_ECO_DIR)/logs/gds.log; exit 1; }
	@grep "^gds_merge: build" $(TOP_ECO_DIR)/logs/gds.log

dmt_tx-eco-gds: $(TOP_ECO_DIR)/final.gds
.PHONY: dmt_tx-eco-gds

dmt_engine-eco: $(ECO_DIR)/final.gds $(addprefix $(ECO_DIR)/views/dmt_engine,.lef _slow.lib _typical.lib _fast.lib)
.PHONY: dmt_engine-eco
