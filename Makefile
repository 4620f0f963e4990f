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
# content and never on a date alone.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# The environment of a level's layout stages.
level_env = DESIGN_NAME=$(1) FLOW_DIR=flow RESULTS_DIR=build/$(1) REPORTS_DIR=build/$(1)/reports \
    SDC_FILE=$($(1)_SDC) SHIFT_SDC_FILE=$($(1)_SHIFT_SDC) ADDITIONAL_LEFS="$($(1)_LEFS)" ADDITIONAL_LIBS="$($(1)_LIBS)" $($(1)_SETTINGS)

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
	@grep -E "^(floorplan|scan_[a-z]+|pdn|place|cts|tree|grt|route|finish):" build/$*/logs/$(1).log || true
endef

build/%/floorplan.odb: build/%/floorplan.sum
	$(call run_stage,floorplan)

build/%/pdn.odb: build/%/pdn.sum
	$(call run_stage,pdn)

build/%/place.odb: build/%/place.sum
	$(call run_stage,place)

# CLOCK TREE, ROUTING AND FILL
build/%/cts.sum: FORCE build/%/place.odb
	$(call content_sum,build/$*/place.sum flow/cts.tcl $($*_SHIFT_SDC) $(call layout_scripts,$*),$(LAYOUT_VERSION) $($*_SETTINGS))

build/%/grt.sum: FORCE build/%/cts.odb
	$(call content_sum,build/$*/cts.sum flow/grt.tcl $(call layout_scripts,$*),$(LAYOUT_VERSION) $($*_SETTINGS))

build/%/route.sum: FORCE build/%/grt.odb
	$(call content_sum,build/$*/grt.sum flow/route.tcl $(call layout_scripts,$*),$(LAYOUT_VERSION) $($*_SETTINGS))

build/%/finish.sum: FORCE build/%/route.odb
	$(call content_sum,build/$*/route.sum flow/finish.tcl $(call layout_scripts,$*),$(LAYOUT_VERSION) $($*_SETTINGS))

build/%/cts.odb: build/%/cts.sum
	$(call run_stage,cts)

build/%/grt.odb: build/%/grt.sum
	$(call run_stage,grt)

build/%/route.odb: build/%/route.sum
	$(call run_stage,route)

# The final database, DEF, netlist and SPEF come from one session.
build/%/final.odb: build/%/finish.sum
	$(call run_stage,finish)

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

# ENGINE FEED POINTS
# The engine's IR drop is judged fed only where the top's M6 straps cross its
# M5 pins. The points are committed with the engine's sign-off configuration;
# this check writes them again from both layouts and fails when they differ.
engine-feed: build/dmt_tx/place.odb build/dmt_engine/final.odb
	@mkdir -p build/checks
	python3 scripts/engine_feed.py --top build/dmt_tx/place.def --block build/dmt_engine/final.def \
	    --output build/checks/dmt_engine.feed.toml
	@diff <(grep -v '^#' signoff/dmt_engine.feed.toml) <(grep -v '^#' build/checks/dmt_engine.feed.toml) \
	    || { echo "engine-feed: signoff/dmt_engine.feed.toml is out of date"; exit 1; }
	@echo "engine-feed: signoff/dmt_engine.feed.toml matches both layouts"
.PHONY: engine-feed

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
$(foreach level,$(LEVELS),$(eval $(level)-finish: build/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval $(level)-gds: build/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval $(level)-picture: build/$(level)/place.png))
$(foreach level,$(LEVELS),$(eval $(level)-route-picture: build/$(level)/route.png))
$(foreach level,$(LEVELS),$(eval $(level)-check: build/$(level)/floorplan_check.txt))
$(foreach level,$(LEVELS),$(eval $(level)-equivalence: build/$(level)/equivalence.txt))
.PHONY: $(foreach level,$(LEVELS),$(addprefix $(level)-,synth floorplan pdn place cts grt route finish gds picture route-picture check equivalence))

synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
pdn: $(addsuffix -pdn,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))

# CONTINUOUS INTEGRATION
# The model's tests, then lock, design, bench, coverage and mutants at both
# levels, the flow at full size through detailed routing, fill and GDS at both
# levels with the engine's views between them, the engine's IR feed points
# against both layouts, the early constraint check on each placed DEF, the routed layouts' constraints, placement, macros, grid,
# routing and slack, the floorplan and scan check, the project's own checks,
# and the routed netlist of each level against the RTL. Each sign-off run has
# its own output folder, since a run empties its folder; a miss that
# signoff/pending lists leaves a run open, and any other fails it. The closing
# line counts the commands of the recipe, each of which stops make on failure.
CI_STEPS = 12
CI_ROUTED = lock,placement,macros,grid,routing,sdc,constrained,exceptions,slack

ci: build/.ready
	python3 -m pytest -q model
	signoff run signoff/dmt_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_dmt_engine
	signoff run signoff/dmt_tx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_dmt_tx
	$(MAKE) dmt_engine-gds views dmt_tx-gds
	$(MAKE) engine-feed
	signoff run signoff/dmt_engine.toml --early build/dmt_engine/place.def
	signoff run signoff/dmt_tx.toml --early build/dmt_tx/place.def
	signoff run signoff/dmt_engine.toml --only $(CI_ROUTED) --out build/signoff/ci_routed_dmt_engine
	signoff run signoff/dmt_tx.toml --only $(CI_ROUTED) --out build/signoff/ci_routed_dmt_tx
	$(MAKE) dmt_engine-check dmt_tx-check
	$(MAKE) checks check-scan VT_STAGE=final
	$(MAKE) dmt_engine-equivalence dmt_tx-equivalence
	@echo "ci: $(CI_STEPS) passed, 0 failed"

# SIGN-OFF
# Every level from its RTL to GDS, then one whole sign-off run at a time, the
# engine first since the top's run reads its verdict, and the project's own
# checks. Every step runs even when one before it fails, and the target fails
# at the end if any did.
SIGNOFF_STEPS = \
    "$(MAKE) engine-feed" \
    "signoff run signoff/dmt_engine.toml" \
    "signoff run signoff/dmt_tx.toml" \
    "$(MAKE) dmt_engine-check dmt_tx-check" \
    "$(MAKE) checks check-scan VT_STAGE=final" \
    "$(MAKE) flat-timing" \
    "python3 scripts/sram_ir.py build/signoff/dmt_engine build/signoff/dmt_tx" \
    "$(MAKE) dmt_engine-equivalence dmt_tx-equivalence"

signoff: build/.ready
	$(MAKE) dmt_engine-gds views dmt_tx-gds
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
