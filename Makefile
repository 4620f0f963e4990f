SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
LEVELS := dmt_engine dmt_tx

include flow/asap7.mk
include flow/dmt_engine.mk
include flow/dmt_tx.mk
include tools/tools.mk
include tools/checks.mk
include tools/scan.mk
include tools/flat.mk
include flow/eco.mk
include flow/handoff.mk

.PHONY: all synth floorplan pdn place ci signoff clean FORCE
all: place

# BUILD FOLDER
# A clean checkout builds into a plain build/; a workstation may make it a link by hand.
build/.ready:
	@mkdir -p build
	@touch $@

# CONTENT SUMS
# A stage's .sum holds a hash of its inputs' contents and settings, and is
# rewritten only when that hash changes, so a stage reruns on a change of
# content and never on a date alone. Each make writes its own temporary file,
# since CI runs several side by side.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; echo '$(OUTSIDE_DIGEST)'; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "changed: $@"; fi
endef

# FILES OUTSIDE THE CHECKOUT
# The kit's files and the port budget helper that the constraints source are
# read by the stages, yet change with neither the checkout nor a tool's
# version. Their content joins every sum, so that a stage built before such a
# change is built again.
OUTSIDE_FILES = $(KIT_FILES) $(sort $(shell sed -n 's/^source //p' $(wildcard constraints/*.sdc)))
$(foreach file,$(OUTSIDE_FILES),$(if $(wildcard $(file)),,$(error $(file) is missing)))
OUTSIDE_DIGEST := $(shell sha256sum $(OUTSIDE_FILES) | sha256sum | cut -c1-64)

# The environment of a level's layout stages.
level_env = DESIGN_NAME=$(1) FLOW_DIR=flow RESULTS_DIR=build/$(1) REPORTS_DIR=build/$(1)/reports \
    SDC_FILE=$($(1)_SDC) SHIFT_SDC_FILE=$($(1)_SHIFT_SDC) ADDITIONAL_LEFS="$($(1)_LEFS)" ADDITIONAL_LIBS="$($(1)_LIBS)" \
    ADDITIONAL_FAST_LIBS="$($(1)_FAST_LIBS)" $($(1)_SETTINGS) $($(1)_TIMING_ECO_SETTINGS)

settings = flow/asap7.mk flow/$(1).mk tools/tools.mk
layout_scripts = flow/setup.tcl $(settings)

# SYNTHESIS
build/%/synth.sum: FORCE build/.ready
	$(call content_sum,$($*_RTL) $($*_SDC) tools/synth.tcl $(call settings,$*),$(SYNTHESIS_VERSION) $($*_SETTINGS))

build/%/synth.v: build/%/synth.sum
	@mkdir -p build/$*/logs
	@echo "synthesis: $* (build/$*/logs/synth.log)"
	@env $(call level_env,$*) ADDITIONAL_LEFS="$($*_SYNTH_LEFS)" ADDITIONAL_LIBS="$($*_SYNTH_LIBS)" \
	    $(call synthesize,$*,build/$*) > build/$*/logs/synth.log 2>&1
	ADDITIONAL_LEFS="$($*_SYNTH_LEFS)" python3 flow/unit_cells.py build/$*/synth.v > build/$*/reports/synth.units.rpt
	@grep -E "FLOW-040|FLOW-042" build/$*/logs/synth.log || true

# FLOORPLAN, POWER GRID, PLACEMENT
# Each stage reads the checkpoint of the one before and writes its own.
build/%/floorplan.sum: FORCE build/%/synth.v $$($$*_FLOORPLAN_INPUTS)
	$(call content_sum,build/$*/synth.v $($*_FLOORPLAN_INPUTS) $($*_SDC) flow/floorplan.tcl flow/scan_swap.tcl $(call layout_scripts,$*),$(LAYOUT_VERSION) $($*_SETTINGS))

build/%/pdn.sum: FORCE build/%/floorplan.odb
	$(call content_sum,build/$*/floorplan.sum flow/pdn.tcl flow/pdn_$*.tcl $(call layout_scripts,$*),$(LAYOUT_VERSION) $($*_SETTINGS))

build/%/place.sum: FORCE build/%/pdn.odb
	$(call content_sum,build/$*/pdn.sum flow/place.tcl flow/scan_stitch.tcl $(call layout_scripts,$*),$(LAYOUT_VERSION) $($*_SETTINGS))

define run_stage
	@mkdir -p build/$*/logs
	@echo "$(1): $* (build/$*/logs/$(1).log)"
	@env $(call level_env,$*) $(call layout,flow/$(1).tcl,build/$*/logs/$(1).log)
	@grep -E "^(floorplan|scan_[a-z]+|pdn|place|cts|tree|grt|route|timing_eco|finish):" build/$*/logs/$(1).log || true
endef

# PARASITICS
# $(call extract,STAGE): the stage's DEF extracted as the sign-off extracts
# it, which the router's own extraction does not match.
EXTRACTION_VERSION := $(shell openroad -version 2>/dev/null)

define extract
	@echo "extract: $* $(1) (build/$*/logs/$(1)_extract.log)"
	@env $(call level_env,$*) EXTRACT_DEF=build/$*/$(1).def EXTRACT_SPEF=build/$*/$(1).spef \
	    openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > build/$*/logs/$(1)_extract.log 2>&1 \
	    || { tail -20 build/$*/logs/$(1)_extract.log; exit 1; }
endef

build/%/floorplan.odb: build/%/floorplan.sum
	$(call run_stage,floorplan)

build/%/pdn.odb: build/%/pdn.sum
	$(call run_stage,pdn)

build/%/place.odb: build/%/place.sum
	$(call run_stage,place)

# CLOCK TREE, ROUTING, TIMING ECO AND FILL
build/%/cts.sum: FORCE build/%/place.odb
	$(call content_sum,build/$*/place.sum flow/cts.tcl flow/engine_clock_pins.tcl $(wildcard flow/pin_skew_$*.sdc) $($*_SHIFT_SDC) $(call layout_scripts,$*),$(LAYOUT_VERSION) $($*_SETTINGS))

build/%/grt.sum: FORCE build/%/cts.odb
	$(call content_sum,build/$*/cts.sum flow/grt.tcl flow/engine_clock_pins.tcl $(wildcard flow/pin_skew_$*.sdc) $(call layout_scripts,$*),$(LAYOUT_VERSION) $($*_SETTINGS))

build/%/route.sum: FORCE build/%/grt.odb
	$(call content_sum,build/$*/grt.sum flow/route.tcl $(call layout_scripts,$*),$(LAYOUT_VERSION) $($*_SETTINGS))

build/%/timing_eco.sum: FORCE build/%/route.odb
	$(call content_sum,build/$*/route.sum flow/extract.tcl flow/timing_eco.tcl flow/engine_clock_pins.tcl $(wildcard flow/pin_skew_$*.sdc) $(call layout_scripts,$*),$(LAYOUT_VERSION) $(EXTRACTION_VERSION) $($*_SETTINGS) $($*_TIMING_ECO_SETTINGS))

build/%/finish.sum: FORCE build/%/timing_eco.odb
	$(call content_sum,build/$*/timing_eco.sum flow/finish.tcl flow/extract.tcl $(call layout_scripts,$*),$(LAYOUT_VERSION) $(EXTRACTION_VERSION) $($*_SETTINGS))

build/%/finish_timing.sum: FORCE build/%/final.odb
	$(call content_sum,build/$*/finish.sum flow/finish_timing.tcl flow/engine_clock_pins.tcl $(wildcard flow/pin_skew_$*.sdc) $(call layout_scripts,$*),$(LAYOUT_VERSION) $($*_SETTINGS))

build/%/cts.odb: build/%/cts.sum
	$(call run_stage,cts)

build/%/grt.odb: build/%/grt.sum
	$(call run_stage,grt)

build/%/route.odb: build/%/route.sum
	$(call run_stage,route)

# The routed database is timed on its sign-off extraction, and the misses
# left at either corner are repaired and routed again ahead of fill. With no
# miss the database goes on unchanged.
build/%/timing_eco.odb: build/%/timing_eco.sum
	$(call extract,route)
	$(call run_stage,timing_eco)

# The final database, DEF and netlist, and the SPEF of that DEF.
build/%/final.odb: build/%/finish.sum
	$(call run_stage,finish)
	$(call extract,final)

# The last timing on that SPEF and the engine clock pin budgets. It stands
# apart from the final database, so that the views and the top's layout don't
# wait for it.
build/%/finish_timing.done: build/%/finish_timing.sum
	$(call run_stage,finish_timing)
	@touch $@

build/%/final.def build/%/final.v build/%/final.spef: build/%/final.odb ;

# GDS
GDS_VERSION := $(shell python3 -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null)

# The routed DEF with the kit's cell layouts, streamed through the platform's
# layer map. The SRAMs have no layout and stay black boxes.
build/%/gds.sum: FORCE build/%/final.odb $$($$*_GDS)
	$(call content_sum,build/$*/finish.sum flow/gds_merge.py $($*_GDS) $(call settings,$*),$(GDS_VERSION))

build/%/final.gds: build/%/gds.sum
	@echo "gds: $* (build/$*/logs/gds.log)"
	@python3 flow/gds_merge.py --tech $(KLAYOUT_TECH) --top $* --black-boxes "$(GDS_BLACK_BOXES)" \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $($*_LEFS)) $(addprefix --gds ,$(SC_GDS) $($*_GDS)) \
	    build/$*/final.def $@ > build/$*/logs/gds.log 2>&1 || { cat build/$*/logs/gds.log; exit 1; }
	@grep "^gds_merge: build" build/$*/logs/gds.log

# ENGINE VIEWS
# LEF and one Liberty file a corner from the routed engine, each written in a
# session of its own.
build/dmt_engine/views.sum: FORCE build/dmt_engine/final.odb
	$(call content_sum,build/dmt_engine/finish.sum flow/abstract.tcl $(call layout_scripts,dmt_engine) $(dmt_engine_SDC),$(LAYOUT_VERSION))

build/dmt_engine/views/dmt_engine_%.lib: build/dmt_engine/views.sum
	@mkdir -p build/dmt_engine/logs
	@echo "views: dmt_engine $* (build/dmt_engine/logs/views_$*.log)"
	@env $(call level_env,dmt_engine) VIEW_CORNER=$* $(call layout,flow/abstract.tcl,build/dmt_engine/logs/views_$*.log)

build/dmt_engine/views/dmt_engine.lef: build/dmt_engine/views/dmt_engine_slow.lib

views: $(addprefix build/dmt_engine/views/dmt_engine_,slow.lib typical.lib fast.lib)
.PHONY: views

# FEED POINTS
# The engine's IR drop is judged fed only where the top's M6 straps cross its
# M5 pins, and the top's where the chip's grid crosses its M9 straps. Both sets
# are committed with the sign-off configurations; this check writes them again
# from the layouts and fails when either differs.
feed-points: build/dmt_tx/place.odb build/dmt_engine/final.odb
	@mkdir -p build/checks
	python3 scripts/engine_feed.py --top build/dmt_tx/place.def --block build/dmt_engine/final.def \
	    --output build/checks/dmt_engine.feed.toml
	python3 scripts/chip_feed.py --top build/dmt_tx/place.def --output build/checks/dmt_tx.feed.toml
	@for level in dmt_engine dmt_tx; do \
	    diff <(grep -v '^#' signoff/$$level.feed.toml) <(grep -v '^#' build/checks/$$level.feed.toml) > /dev/null \
	        || { echo "feed-points: signoff/$$level.feed.toml is out of date"; exit 1; }; \
	done
	@echo "feed-points: signoff/dmt_engine.feed.toml and signoff/dmt_tx.feed.toml match the layouts"
.PHONY: feed-points

# HOLD BUFFERS
# The top's hold buffers, counted by the endpoints that they serve.
hold-buffers: build/dmt_tx/final.odb
	python3 scripts/hold_buffers.py build/dmt_tx/final.v --top dmt_tx $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(dmt_tx_LEFS))
.PHONY: hold-buffers

# PICTURES, CHECKS AND EQUIVALENCE
# These read the placed design, and rerun when its stage or their own script
# changes.
build/%/picture.sum: FORCE build/%/place.odb
	$(call content_sum,build/$*/place.sum flow/picture.tcl,)

build/%/check.sum: FORCE build/%/place.odb
	$(call content_sum,build/$*/place.sum flow/check_floorplan.py,$($*_SETTINGS))

build/%/equivalence.sum: FORCE $$($$*_LAST_NETLIST)
	$(call content_sum,$($*_LAST_NETLIST) build/$*/synth.sum tools/equivalence.sh tools/drop_ports.py,$(EQUIVALENCE_VERSION))

build/%/place.png: build/%/picture.sum
	QT_QPA_PLATFORM=offscreen DEF=build/$*/place.def IMAGE=$@ \
	    LEFS="$(TECH_LEF) $(SC_LEF) $($*_LEFS)" openroad -no_init -exit flow/picture.tcl > build/$*/logs/picture.log 2>&1

# The routed layout with its signal and clock wires.
build/%/route_picture.sum: FORCE build/%/final.odb
	$(call content_sum,build/$*/finish.sum flow/picture.tcl,)

build/%/route.png: build/%/route_picture.sum
	QT_QPA_PLATFORM=offscreen DEF=build/$*/final.def IMAGE=$@ WIRES=1 \
	    LEFS="$(TECH_LEF) $(SC_LEF) $($*_LEFS)" openroad -no_init -exit flow/picture.tcl > build/$*/logs/route_picture.log 2>&1

# The floorplan and scan targets.
build/%/floorplan_check.txt: build/%/check.sum
	env $(call level_env,$*) python3 flow/check_floorplan.py $* build/$*/place.def > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@ && cat $@

# The last netlist of the flow against the RTL.
build/%/equivalence.txt: build/%/equivalence.sum
	@echo "equivalence: $* (build/$*/equivalence/)"
	@$(call equivalence,$*,$($*_LAST_NETLIST),build/$*/equivalence) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@ && tail -3 $@

# TARGETS BY LEVEL AND STAGE
$(foreach level,$(LEVELS),$(eval $(level)-synth: build/$(level)/synth.v))
$(foreach level,$(LEVELS),$(foreach stage,floorplan pdn place cts grt route,$(eval $(level)-$(stage): build/$(level)/$(stage).odb)))
$(foreach level,$(LEVELS),$(eval $(level)-timing-eco: build/$(level)/timing_eco.odb))
$(foreach level,$(LEVELS),$(eval $(level)-finish: build/$(level)/final.odb build/$(level)/finish_timing.done))
$(foreach level,$(LEVELS),$(eval $(level)-gds: build/$(level)/final.gds build/$(level)/finish_timing.done))
$(foreach level,$(LEVELS),$(eval $(level)-picture: build/$(level)/place.png))
$(foreach level,$(LEVELS),$(eval $(level)-route-picture: build/$(level)/route.png))
$(foreach level,$(LEVELS),$(eval $(level)-check: build/$(level)/floorplan_check.txt))
$(foreach level,$(LEVELS),$(eval $(level)-equivalence: build/$(level)/equivalence.txt))
.PHONY: $(foreach level,$(LEVELS),$(addprefix $(level)-,synth floorplan pdn place cts grt route timing-eco finish gds picture route-picture check equivalence))

synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
pdn: $(addsuffix -pdn,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))

# CONTINUOUS INTEGRATION
# The model's tests; lock, design, bench, coverage and mutants at both levels;
# the flow at full size through detailed routing, fill and GDS at both levels,
# with the engine's views between them; the IR feed points of both levels;
# the early constraint check on each placed DEF; the routed layouts' lock,
# placement, macros, grid, routing, constraints and slack, split in two runs a
# level; the floorplan and scan check, the project's own checks, and the routed
# netlist of each level against the RTL. Steps that don't depend on each other
# run side by side: the function checks beside the engine's layout, and the
# engine's layout checks and last timing beside the top's layout. Each sign-off
# run has its own output folder, since a run empties its folder; a miss that
# signoff/pending lists leaves a run open, and any other fails it.
#
# The critical path is the engine's layout, the top's layout and the top's
# timing run, so the layouts take 14 of the 15 cores (both levels' final DEF
# and GDS came out the same at 4, 8 and 14 threads) and every step off that
# path runs at a lower priority, the
# function checks too. The top's synthesis starts at once, and its layout
# starts on the engine's LEF and slow and fast views: the engine's GDS, which
# only the top's GDS reads, and its typical view are made beside it.
CI_JOBS ?= 7
CI_FLOW_THREADS ?= 14
CI_LOW = nice -n 10
CI_LAYOUT = lock,placement,macros,grid
CI_TIMING = routing,sdc,constrained,exceptions,slack
CI_STEPS = ci-model $(foreach level,$(LEVELS),ci-function-$(level) ci-flow-$(level) ci-finish-$(level) \
    ci-early-$(level) ci-layout-$(level) ci-timing-$(level) ci-own-$(level)) ci-feed ci-checks

ci: build/.ready
	$(MAKE) -j$(CI_JOBS) --output-sync=target $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) steps passed"

ci-model:
	python3 -m pytest -q model

ci-engine-views: build/.ready
	$(MAKE) THREADS=$(CI_FLOW_THREADS) $(dmt_tx_FLOORPLAN_INPUTS)

ci-flow-dmt_engine: ci-engine-views
	$(MAKE) THREADS=$(CI_FLOW_THREADS) build/dmt_engine/final.gds views

ci-top-synth: build/.ready
	$(MAKE) THREADS=$(CI_FLOW_THREADS) build/dmt_tx/synth.v

ci-top-final: ci-top-synth ci-engine-views
	$(MAKE) THREADS=$(CI_FLOW_THREADS) build/dmt_tx/final.odb

ci-flow-dmt_tx: ci-top-final ci-flow-dmt_engine
	$(MAKE) THREADS=$(CI_FLOW_THREADS) build/dmt_tx/final.gds

ci_priority_dmt_engine = $(CI_LOW)

# The steps of one level. Phony targets take no pattern rules, so each level
# gets its own.
define ci_level
ci-function-$(1): build/.ready
	$(CI_LOW) signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(1)

ci-finish-$(1): ci-flow-$(1)
	$(CI_LOW) $(MAKE) build/$(1)/finish_timing.done

ci-early-$(1): ci-flow-$(1)
	$(CI_LOW) signoff run signoff/$(1).toml --early build/$(1)/place.def

ci-layout-$(1): ci-flow-$(1)
	$(CI_LOW) signoff run signoff/$(1).toml --only $(CI_LAYOUT) --out build/signoff/ci_layout_$(1)

ci-timing-$(1): ci-flow-$(1)
	$$(ci_priority_$(1)) signoff run signoff/$(1).toml --only $(CI_TIMING) --out build/signoff/ci_timing_$(1)

ci-own-$(1): ci-flow-$(1)
	$(CI_LOW) $(MAKE) $(1)-check $(1)-equivalence
endef
$(foreach level,$(LEVELS),$(eval $(call ci_level,$(level))))

ci-feed: ci-flow-dmt_tx
	$(CI_LOW) $(MAKE) feed-points

ci-checks: ci-flow-dmt_tx
	$(CI_LOW) $(MAKE) checks check-scan VT_STAGE=final

.PHONY: ci $(CI_STEPS) ci-engine-views ci-top-synth ci-top-final

# SIGN-OFF
# Every level from its RTL to GDS and the late change's ECO on the engine,
# then one whole sign-off run at a time, the engine first since the top's run
# reads its verdict, the ECO's engine and top after them, and the project's
# own checks: flat timing with the signed-off engine and with the ECO's,
# insertion and skew, IR at each SRAM, latency, SLVT, floorplan, scan shift,
# four-state and equivalence, and the hand-off views, whose SDC are checked
# against the late change's whole runs. Every step runs even when one before it fails,
# and the target fails at the end if any did. SIGNOFF_FLAGS goes to each
# whole run: "--record" writes each run's figures to runs/signoff.csv. The
# release bars (--release) are applied afterwards, in a run of each
# configuration on its own, since a release compares its figures with the
# record and the two can't be written and read in one run.
SIGNOFF_FLAGS ?=
ECO_FLAT = FLAT_DIR=build/checks/flat_eco FLAT_ENGINE_NETLIST=build/dmt_engine_eco/final.v \
    FLAT_ENGINE_SPEF=build/dmt_engine_eco/final.spef FLAT_ENGINE_VIEWS=build/dmt_engine_eco/views \
    FLAT_TIMING_REPORT=build/checks/flat_timing_eco.rpt FLAT_CLOCK_REPORT=build/checks/clock_tree_eco.rpt

SIGNOFF_STEPS = \
    "$(MAKE) feed-points" \
    "signoff run $(SIGNOFF_FLAGS) signoff/dmt_engine.toml" \
    "signoff run $(SIGNOFF_FLAGS) signoff/dmt_tx.toml" \
    "signoff run $(SIGNOFF_FLAGS) signoff/dmt_engine_eco.toml" \
    "signoff run $(SIGNOFF_FLAGS) signoff/dmt_tx_eco.toml" \
    "$(MAKE) dmt_engine-check dmt_tx-check" \
    "$(MAKE) checks check-scan VT_STAGE=final" \
    "$(MAKE) flat-timing" \
    "$(MAKE) flat-timing $(ECO_FLAT)" \
    "python3 scripts/sram_ir.py build/signoff/dmt_engine build/signoff/dmt_tx" \
    "$(MAKE) dmt_engine-equivalence dmt_tx-equivalence dmt_engine-eco-equivalence" \
    "$(MAKE) handoff"

signoff: build/.ready
	$(MAKE) dmt_engine-gds views dmt_tx-gds dmt_engine-eco dmt_tx-eco-gds
	@failed=0; steps=0; \
	for step in $(SIGNOFF_STEPS); do \
	    steps=$$((steps + 1)); \
	    echo "signoff step: $$step"; \
	    $$step || { echo "signoff step failed: $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $$failed of $$steps steps failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(addprefix build/,$(LEVELS))

FORCE:
