# Kintail-TSEQ build. The tools' command lines are in tools/tools.mk.

include tools/tools.mk

# The shipped top, which the checks, the hand-off and make signoff follow (see below)
SHIPPED_TOP ?= tseq_top_lp

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all ci signoff FORCE
FORCE:

# Stamps
# A stage's stamp is a hash of its inputs' content, its settings and the tool versions. It is
# rewritten only when that hash changes, so a stage is redone when an input's content changes,
# never for a date alone.
# The hash goes to a file of the shell's own, so that two makes that reach one stamp at once (CI
# runs its checks in a make of their own) never share a file.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(TOOL_VERSIONS) $(1)'; } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# Tile
TILE := build/tseq_tile
TILE_RTL := rtl/common/tseq_pkg.sv $(sort $(filter-out rtl/common/tseq_pkg.sv,$(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := $(sort $(wildcard constraints/tseq_tile_*.sdc))
TILE_FLOW := flow/tile/settings.tcl $(sort $(wildcard flow/common/*.tcl))
TILE_CORNERS := SS TT FF

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile gds-tile picture-tile abstract-tile \
  early-tile signoff-tile clean-tile

synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.def
place-tile: $(TILE)/place.def
cts-tile: $(TILE)/cts.odb
route-tile: $(TILE)/final.def
gds-tile: $(TILE)/final.gds
picture-tile: $(TILE)/tseq_tile.png
abstract-tile: $(TILE)/abstract/tseq_tile.lef $(TILE_CORNERS:%=$(TILE)/abstract/tseq_tile_%.lib)

$(TILE)/synth.stamp: $(TILE_RTL) constraints/tseq_tile_func.sdc constraints/tseq_tile_ports.sdc \
    tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_EFFORT))

$(TILE)/synth.v: $(TILE)/synth.stamp
	$(call synthesize,tseq_tile,$(TILE_RTL),constraints/tseq_tile_func.sdc,$@,$(TILE)/synth,,,)

$(TILE)/floorplan.stamp: $(TILE)/synth.v flow/tile/floorplan.tcl $(TILE_FLOW) $(TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(TILE)/floorplan.odb $(TILE)/floorplan.def &: $(TILE)/floorplan.stamp
	$(call layout,flow/tile/floorplan.tcl,$(TILE)/floorplan.log)

$(TILE)/place.stamp: $(TILE)/floorplan.odb flow/tile/place.tcl $(TILE_FLOW) $(TILE_SDC) \
    tools/hooks/place_report.tcl tools/tools.mk FORCE
	$(call stamp)

$(TILE)/place.odb $(TILE)/place.def &: $(TILE)/place.stamp
	$(call layout,flow/tile/place.tcl,$(TILE)/place.log)

# Clock tree and its repair
$(TILE)/cts.stamp: $(TILE)/place.odb flow/tile/cts.tcl $(TILE_FLOW) $(TILE_SDC) \
    tools/hooks/cts_skew.tcl tools/tools.mk FORCE
	$(call stamp)

$(TILE)/cts.odb: $(TILE)/cts.stamp
	$(call layout,flow/tile/cts.tcl,$(TILE)/cts.log)

# Global route and its repair, then the detailed route
$(TILE)/grt.stamp: $(TILE)/cts.odb flow/tile/global_route.tcl $(TILE_FLOW) $(TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(TILE)/grt.odb: $(TILE)/grt.stamp
	$(call layout,flow/tile/global_route.tcl,$(TILE)/grt.log)

$(TILE)/route.stamp: $(TILE)/grt.odb flow/tile/detail_route.tcl $(TILE_FLOW) $(TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(TILE)/route.odb: $(TILE)/route.stamp
	$(call layout,flow/tile/detail_route.tcl,$(TILE)/route.log)

# Fill, checks and the final database
$(TILE)/final.stamp: $(TILE)/route.odb flow/tile/final.tcl $(TILE_FLOW) $(TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(TILE)/final.odb $(TILE)/final.def &: $(TILE)/final.stamp
	$(call layout,flow/tile/final.tcl,$(TILE)/final.log)

# GDS, the kit's cell layouts merged into the routed DEF
PYTHON_EXE ?= python3
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call stream_tile,gds,log[,routed DEF, release 1.0's by default])
stream_tile = $(PYTHON_EXE) flow/common/stream_gds.py --def $(or $(3),$(TILE)/final.def) --top tseq_tile \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEF) --gds $(KIT_GDS) --out $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

$(TILE)/final.gds: $(TILE)/final.def flow/common/stream_gds.py
	$(call stream_tile,$@,$(TILE)/gds.log)

$(TILE)/tseq_tile.png: $(TILE)/final.def flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/tile/picture.tcl > $(TILE)/picture.log 2>&1 \
	  || { tail -20 $(TILE)/picture.log; exit 1; }

# Abstract from the routed tile
$(TILE)/abstract.stamp: $(TILE)/final.odb flow/tile/abstract.tcl $(TILE_FLOW) $(TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

# One session a corner, the slow one writing the LEF too
$(TILE)/abstract/tseq_tile.lef $(TILE)/abstract/tseq_tile_SS.lib &: $(TILE)/abstract.stamp
	$(call layout,flow/tile/abstract.tcl,$(TILE)/abstract_SS.log,FLOW_CORNER=SS)

$(TILE)/abstract/tseq_tile_%.lib: $(TILE)/abstract.stamp
	$(call layout,flow/tile/abstract.tcl,$(TILE)/abstract_$*.log,FLOW_CORNER=$*)

early-tile: $(TILE)/place.def
	signoff run signoff/tseq_tile.toml -j $(THREADS) --out $(TILE)/signoff_early --early $(TILE)/place.def

# Whole sign-off of the routed tile
# The report is a file target, so that the top's run waits for it and never reads a stale one. Its
# stamp covers the layout, the RTL, the bench and the configuration; RELEASE=1 adds the release bars.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_SOURCES := $(sort $(wildcard signoff/*.toml signoff/pending signoff/*.csv rtl/*/*.sv macros/*.sv model/*.sv \
  tb/* constraints/*.sdc designs/*.json eco/*) design.json doc/spec.rst runs/signoff.csv)

$(TILE)/signoff.stamp: $(TILE)/synth.v $(TILE)/final.def $(TILE)/final.gds $(SIGNOFF_SOURCES) FORCE
	$(call stamp,$(SIGNOFF_FLAGS))

# $(call signoff_run,configuration,threads,folder): the run's output goes to folder.log. Only a run
# that passes writes folder.verdict, with its verdict line and its report's digest, so that a failed
# report stays readable and a new report redoes what depends on it.
signoff_run = rm -f $(3).verdict; \
  { signoff run $(1) -j $(2) $(SIGNOFF_FLAGS) --out $(3); echo $$? > $(3).status; } 2>&1 | tee $(3).log; \
  test "$$(cat $(3).status)" = 0 && { tail -1 $(3).log; sha256sum $(3)/report.json; } > $(3).verdict

$(TILE)/signoff.verdict: $(TILE)/signoff.stamp
	$(call signoff_run,signoff/tseq_tile.toml,$(THREADS),$(TILE)/signoff)

signoff-tile: $(TILE)/signoff.verdict

clean-tile:
	rm -rf $(TILE)

# Top
-include flow/top/top.mk

# ECO 1: the memory BIST's failure log, on release 1.0's routed top
# The patch in eco/ changes the RTL and the testbench. Make applies it to a copy of the sources
# under the ECO's folder, synthesizes the patched top from that copy and takes the difference from
# the two netlists. The stages of flow/eco1/ add the difference to release 1.0's routed top in the
# ECO's own folder, and release 1.0's folders stay as make built them.
include tools/eco.mk

ECO1 := build/tseq_top_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/bist_log.patch
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(TOP_RTL) rtl/top/tseq_bist_log.sv)
ECO1_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/* model/* macros/*))
$(ECO1)/%: private THREADS := $(TOP_THREADS)

.PHONY: eco1-source eco1-synth eco1-difference
eco1-source: $(ECO1_SRC)/applied.txt
eco1-synth: $(ECO1)/synth.v
eco1-difference: $(ECO1)/edits.txt

# Python packages of the project's scripts, in a virtual environment of their own
PYTHON_ENV := build/python
$(PYTHON_ENV)/installed.txt: requirements.txt
	rm -rf $(PYTHON_ENV)
	python3 -m venv $(PYTHON_ENV)
	$(PYTHON_ENV)/bin/python3 -m pip install --quiet -r requirements.txt > $(PYTHON_ENV)/pip.log 2>&1 \
	  || { tail -20 $(PYTHON_ENV)/pip.log; exit 1; }
	$(PYTHON_ENV)/bin/python3 -m pip freeze > $@

# Patched copy of the sources
$(ECO1)/src.stamp: $(ECO1_PATCH) $(ECO1_SOURCES) FORCE
	$(call stamp)

$(ECO1_SRC)/applied.txt: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model macros $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH) > $@

# Release 1.0's synthesis once more, for its choices. Its netlist must be release 1.0's.
$(ECO1)/release.stamp: $(TOP)/synth.v tools/synth.tcl tools/synth_eco.tcl tools/eco.mk FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_EFFORT))

$(ECO1)/release/synth.v: $(ECO1)/release.stamp
	$(call synthesize_eco,tseq_top,$(TOP_RTL),constraints/tseq_top_func.sdc,$@,$(ECO1)/release,$(TOP_MACRO_LIBS),tseq_tile fakeregfile_128x64,tseq_compose_stage tseq_reset_sync,)
	cmp -s $@ $(TOP)/synth.v || { echo "ECO: the release's synthesis no longer gives release 1.0's netlist"; exit 1; }

# Patched top, its operators built as release 1.0's were
$(ECO1)/synth.stamp: $(ECO1)/src.stamp $(ECO1_SRC)/applied.txt $(ECO1)/release/synth.v constraints/tseq_top_func.sdc \
    constraints/tseq_top_common.sdc $(TOP_MACRO_LIBS) tools/synth.tcl tools/synth_eco.tcl tools/eco.mk FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_EFFORT))

$(ECO1)/synth.v: $(ECO1)/synth.stamp
	$(call synthesize_eco,tseq_top,$(ECO1_RTL),constraints/tseq_top_func.sdc,$@,$(ECO1)/synth,$(TOP_MACRO_LIBS),tseq_tile fakeregfile_128x64,tseq_compose_stage tseq_reset_sync,$(ECO1)/release/choices.txt)

# The difference, as edits of release 1.0's routed top
KIT_LIBERTY := $(foreach group,INVBUF SIMPLE AO OA,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))

$(ECO1)/difference.stamp: $(TOP)/synth.v $(ECO1)/synth.v $(TOP)/final.def $(TOP)/place.odb $(TOP_LEF) \
    scripts/eco_diff.py $(PYTHON_ENV)/installed.txt FORCE
	$(call stamp)

$(ECO1)/edits.txt $(ECO1)/difference.json &: $(ECO1)/difference.stamp
	$(PYTHON_ENV)/bin/python3 scripts/eco_diff.py --released $(TOP)/synth.v --patched $(ECO1)/synth.v \
	  --layout $(TOP)/final.def --lef $(TOP_LEF) --liberty $(KIT_LIBERTY) --stitch-log $(TOP)/place.log \
	  --edits $(ECO1)/edits.txt --report $(ECO1)/difference.json > $(ECO1)/difference.log 2>&1 \
	  || { cat $(ECO1)/difference.log; exit 1; }
	cat $(ECO1)/difference.log

# Picture of the ECO's top for runs/, new cells marked
.PHONY: eco1-picture
eco1-picture: $(ECO1)/final.def $(TOP)/final.def
	python3 scripts/eco_picture.py --layout $(ECO1)/final.def --start $(TOP)/final.def \
	  --lef $(filter-out %tech_1x_201209.lef,$(TOP_LEF)) --run '$(RUN_NAME)' -o runs/tseq_top_eco1.png

# The removed cells into the ECO's frozen exceptions, after a change of the difference
.PHONY: eco1-frozen-list
eco1-frozen-list: $(ECO1)/difference.json
	python3 scripts/eco_frozen.py --difference $< --config signoff/tseq_top_eco1.toml

-include flow/eco1/eco1.mk

# Whole sign-off of the ECO's top, once the tile's whole run has passed. Its frozen check reads
# release 1.0's routed top, and its levels check the tile's report.
.PHONY: signoff-eco1
$(ECO1)/signoff.stamp: $(ECO1)/synth.v $(ECO1)/final.def $(ECO1)/final.gds $(TOP)/final.def $(TILE_VIEWS)/tseq_tile_TT.lib \
    $(TOP_CORNER_VIEWS) $(TILE)/signoff.verdict $(ECO1)/src.stamp $(SIGNOFF_SOURCES) FORCE
	$(call stamp,$(SIGNOFF_FLAGS))

$(ECO1)/signoff.verdict: $(ECO1)/signoff.stamp $(TILE)/signoff.verdict
	$(call signoff_run,signoff/tseq_top_eco1.toml,$(TOP_THREADS),$(ECO1)/signoff)

signoff-eco1: $(ECO1)/signoff.verdict

# Speed grade 2: both levels at 1.25 GHz from release 1.1's RTL, in folders of their own
include flow/g125/g125.mk

# Base of the grade's top with spare cells, and late change 2 made on it by metal alone
include flow/spares/spares.mk

# Late change 3, the mode of a captured group, made by metal alone on release 1.3's top
include flow/eco3/eco3.mk

# The 256-record derivative, built from RTL on the grade's tile
include flow/q256/source.mk
include flow/q256/q256.mk
include flow/q256/bench.mk
include flow/q256/signoff.mk
include flow/lp/source.mk
include flow/lp/lp.mk
include flow/lp/breakdown.mk

# The floorplan check covers the grade's placed levels too, its own settings read after the shared
# ones. Its faults run on release 1.0's levels alone.
.PHONY: check-floorplan-g125
check-floorplan: check-floorplan-g125
check-floorplan-g125: $(G125_TILE)/place.def $(G125_TILE_VIEWS)/tseq_tile.lef $(G125_TOP)/place.def \
    $(G125_TOP)/bump_sources.toml
	python3 scripts/check_floorplan.py --tile-def $(G125_TILE)/place.def --tile-lef $(G125_TILE_VIEWS)/tseq_tile.lef \
	  --tile-settings flow/tile/settings.tcl flow/g125/tile.tcl --top-def $(G125_TOP)/place.def \
	  --top-settings flow/top/settings.tcl flow/g125/top.tcl --sources $(G125_TOP)/bump_sources.toml \
	  --layout signoff/tseq_top_g125.layout.toml
	python3 scripts/check_floorplan.py --tile-def $(G125_TILE)/place.def --tile-lef $(G125_TILE_VIEWS)/tseq_tile.lef \
	  --tile-settings flow/tile/settings.tcl flow/g125/tile.tcl --top-def $(G125_TOP)/place.def \
	  --top-settings flow/top/settings.tcl flow/g125/top.tcl --sources $(G125_TOP)/bump_sources.toml \
	  --layout signoff/tseq_top_g125.layout.toml --faults tests/cases/floorplan_faults_g125.tsv

# The floorplan check covers the base with spare cells as well, its spares included, with the
# grade's faults and its own
.PHONY: check-floorplan-spares
check-floorplan: check-floorplan-spares
check-floorplan-spares: $(G125_TILE)/place.def $(G125_TILE_VIEWS)/tseq_tile.lef $(SPARES)/place.def \
    $(SPARES)/bump_sources.toml
	python3 scripts/check_floorplan.py --tile-def $(G125_TILE)/place.def --tile-lef $(G125_TILE_VIEWS)/tseq_tile.lef \
	  --tile-settings flow/tile/settings.tcl flow/g125/tile.tcl --top-def $(SPARES)/place.def \
	  --top-settings flow/top/settings.tcl flow/g125/top.tcl flow/spares/top.tcl --sources $(SPARES)/bump_sources.toml \
	  --layout signoff/tseq_top_g125.layout.toml
	$(foreach faults,tests/cases/floorplan_faults_g125.tsv tests/cases/floorplan_faults_spares.tsv,\
	  python3 scripts/check_floorplan.py --tile-def $(G125_TILE)/place.def --tile-lef $(G125_TILE_VIEWS)/tseq_tile.lef \
	  --tile-settings flow/tile/settings.tcl flow/g125/tile.tcl --top-def $(SPARES)/place.def \
	  --top-settings flow/top/settings.tcl flow/g125/top.tcl flow/spares/top.tcl --sources $(SPARES)/bump_sources.toml \
	  --layout signoff/tseq_top_g125.layout.toml --faults $(faults) &&) true

# Checks on every landing
# With release 2.1 shipped, CI builds its chain through detailed routing (release 2.1's tile and
# top), holds the top's placement to the floorplan and scan targets, its abstract and its clock
# arrival to release 2.0's, and runs the early sign-offs of both levels. The bench, mutants and coverage in CI are the
# top's; the tile's, the same bench on the same tile RTL, run in the tile's whole sign-off in make
# signoff. Releases 1.4's and 2.0's layouts are rebuilt and held to their release checksums in make
# signoff. With release 2.0 shipped (SHIPPED_TOP=tseq_top_q256), CI builds both earlier products
# through detailed routing as before: release 1.4's chain (the grade's tile, the base with spare
# cells and both ECO tops) and release 2.0's derivative on the same tile, with the floorplan checks
# of the base and the derivative.
CI_TARGETS += ci-flow
.PHONY: ci-flow
ifeq ($(SHIPPED_TOP),tseq_top_lp)
ci-flow: $(LP_TILE)/final.gds abstract-tile-lp $(LP)/final.gds check-floorplan-lp check-lef-lp check-arrival-lp
else
ci-flow: $(G125_TILE)/final.gds abstract-tile-g125 $(SPARES)/final.gds $(ECO2)/final.gds $(ECO3)/final.gds \
  check-floorplan-spares $(Q256)/final.gds check-floorplan-q256
endif

all: abstract-tile gds-tile
ci: $(CI_TARGETS)

# Project checks
# What sign-off does not measure: scan shift, a four-state start, equivalence of the last netlists,
# the slack gate, the SLVT share, the summed IR drop, the power ratios and flat timing. Each writes
# one verdict line to build/checks/NAME/verdict.txt. Their command lines are in tools/checks.mk.
include tools/checks.mk

# The levels that the release ships, which the sign-off, the own checks, the hand-off and the
# record follow: release 2.1's tseq_tile_lp and tseq_top_lp by default. SHIPPED_TOP=tseq_top_q256
# gives release 2.0's levels (the grade's tile and the derivative), SHIPPED_TOP=tseq_top_eco3
# release 1.4's. Release 1.4 ships the 1.25 GHz grade's tile and late change 3's top, made on
# release 1.3's top, late change 2's, which was made on the base with spare cells. It signs off
# all three tops. SHIPPED_TOP=tseq_top_spares runs the own checks on that base, in
# build/checks_spares. SHIPPED_TOP=tseq_top_eco2 gives release 1.3's levels again,
# SHIPPED_TOP=tseq_top_g125 release 1.2's, SHIPPED_TOP=tseq_top_eco1 release 1.1's (release 1.0's
# tile and the ECO's top), and SHIPPED_TOP=tseq_top release 1.0's.
SHIPPED_TOP ?= tseq_top_lp
ifneq ($(filter tseq_top_g125 tseq_top_spares tseq_top_eco2 tseq_top_eco3 tseq_top_q256 tseq_top_lp,$(SHIPPED_TOP)),)
ifeq ($(SHIPPED_TOP),tseq_top_g125)
SHIPPED := $(G125_TOP)
SHIPPED_CONFIG := signoff/tseq_top_g125.toml
SHIPPED_DESIGN := designs/tseq_top_g125.json
SHIPPED_SOURCES := $(G125_SRC)
SHIPPED_STITCH_LOG := $(G125_TOP)/place.log
SHIPPED_SOURCE_TARGET := $(G125_SRC)/applied.txt
SHIPPED_SETTINGS := flow/g125/top.tcl
SHIPPED_EARLY := early-tile-g125 early-top-g125
SHIPPED_VERDICTS := $(G125_TOP)/signoff.verdict
HANDOFF := build/handoff/g125
else ifeq ($(SHIPPED_TOP),tseq_top_spares)
SHIPPED := $(SPARES)
SHIPPED_CONFIG := signoff/tseq_top_spares.toml
SHIPPED_DESIGN := designs/tseq_top_g125.json
SHIPPED_SOURCES := $(G125_SRC)
SHIPPED_STITCH_LOG := $(SPARES)/place.log
SHIPPED_SOURCE_TARGET := $(G125_SRC)/applied.txt
SHIPPED_SETTINGS := flow/spares/top.tcl
SHIPPED_EARLY := early-tile-g125 early-spares
SHIPPED_VERDICTS := $(SPARES)/signoff.verdict
HANDOFF := build/handoff/spares
CHECKS := build/checks_spares
else ifeq ($(SHIPPED_TOP),tseq_top_eco2)
SHIPPED := $(ECO2)
SHIPPED_CONFIG := signoff/tseq_top_eco2.toml
SHIPPED_DESIGN := designs/tseq_top_eco2.json
SHIPPED_SOURCES := $(ECO2_SRC)
SHIPPED_STITCH_LOG := $(SPARES)/place.log
SHIPPED_SOURCE_TARGET := $(ECO2_SRC)/applied.txt
SHIPPED_SETTINGS := flow/eco2/settings.tcl
SHIPPED_EARLY := early-tile-g125 early-spares
# The base is signed off ahead of the ECO's top, one whole run at a time, and its own checks run too
SHIPPED_VERDICTS := $(SPARES)/signoff.verdict $(ECO2)/signoff.verdict
SHIPPED_BASE := tseq_top_spares
HANDOFF := build/handoff/1.3
else ifeq ($(SHIPPED_TOP),tseq_top_q256)
SHIPPED := $(Q256)
SHIPPED_CONFIG := signoff/tseq_top_q256.toml
SHIPPED_DESIGN := designs/tseq_top_q256.json
SHIPPED_SOURCES := $(Q256_SRC)
SHIPPED_STITCH_LOG := $(Q256)/place.log
SHIPPED_SOURCE_TARGET := $(Q256_SRC)/applied.txt
SHIPPED_SETTINGS := flow/q256/top.tcl
SHIPPED_EARLY := early-tile-g125 early-q256
SHIPPED_VERDICTS := $(Q256)/signoff.verdict
HANDOFF := build/handoff/2.0
else ifeq ($(SHIPPED_TOP),tseq_top_lp)
SHIPPED := $(LP)
SHIPPED_CONFIG := signoff/tseq_top_lp.toml
SHIPPED_DESIGN := designs/tseq_top_lp.json
SHIPPED_SOURCES := $(LP_SRC)
# The top's scan chains are release 2.0's, stitched in its placement
SHIPPED_STITCH_LOG := $(Q256)/place.log
SHIPPED_SOURCE_TARGET := $(LP_SRC)/applied.txt
SHIPPED_SETTINGS := flow/lp/top.tcl
SHIPPED_EARLY := early-tile-lp early-lp
# The tile is signed off ahead of the top, whose levels check reads the tile's report
SHIPPED_VERDICTS := $(LP_TILE)/signoff.verdict $(LP)/signoff.verdict
HANDOFF := build/handoff/2.1
else
SHIPPED := $(ECO3)
SHIPPED_CONFIG := signoff/tseq_top_eco3.toml
SHIPPED_DESIGN := designs/tseq_top_eco3.json
SHIPPED_SOURCES := $(ECO3_SRC)
SHIPPED_STITCH_LOG := $(SPARES)/place.log
SHIPPED_SOURCE_TARGET := $(ECO3_SRC)/applied.txt
SHIPPED_SETTINGS := flow/eco3/settings.tcl
SHIPPED_EARLY := early-tile-g125 early-spares
# The base, release 1.3's top and the ECO's top are signed off in that order, one whole run at a
# time, and the own checks run on the base too
SHIPPED_VERDICTS := $(SPARES)/signoff.verdict $(ECO2)/signoff.verdict $(ECO3)/signoff.verdict
SHIPPED_BASE := tseq_top_spares
SHIPPED_BETWEEN := tseq_top_eco2=$(ECO2)
HANDOFF := build/handoff/1.4
endif
ifeq ($(SHIPPED_TOP),tseq_top_q256)
SHIPPED_LIMITS := signoff/tseq_top_q256.limits.toml
SHIPPED_LAYOUT := signoff/tseq_top_q256.layout.toml
SHIPPED_LEF := $(Q256_LEF)
SHIPPED_SRAM := fakeram7_128x64
else ifeq ($(SHIPPED_TOP),tseq_top_lp)
SHIPPED_LIMITS := signoff/tseq_top_lp.limits.toml
SHIPPED_LAYOUT := signoff/tseq_top_lp.layout.toml
SHIPPED_LEF := $(LP_LEF)
SHIPPED_SRAM := fakeram7_128x64
else
SHIPPED_LIMITS := signoff/tseq_top_g125.limits.toml
SHIPPED_LAYOUT := signoff/tseq_top_g125.layout.toml
SHIPPED_LEF := $(G125_TOP_LEF)
endif
SHIPPED_TILE := $(G125_TILE)
SHIPPED_TILE_LEVEL := tseq_tile_g125
SHIPPED_TILE_CONFIG := signoff/tseq_tile_g125.toml
SHIPPED_TILE_DESIGN := designs/tseq_tile_g125.json
SHIPPED_TILE_VIEWS := $(G125_TILE_VIEWS)
SHIPPED_TILE_READY := $(G125_TILE)/final.odb
SHIPPED_SUFFIX := _g125
ifeq ($(SHIPPED_TOP),tseq_top_lp)
SHIPPED_TILE := $(LP_TILE)
SHIPPED_TILE_LEVEL := tseq_tile_lp
SHIPPED_TILE_CONFIG := signoff/tseq_tile_lp.toml
SHIPPED_TILE_DESIGN := designs/tseq_tile_lp.json
SHIPPED_TILE_VIEWS := $(LP_TILE_VIEWS)
SHIPPED_TILE_READY := $(LP_TILE)/final.odb $(LP_SRC)/applied.txt
SHIPPED_SUFFIX := _lp
endif

# Flat timing in the grade's own modes. Shift keeps the 1.1 GHz grade's constraints, since it runs
# at 100 MHz in both.
SHIPPED_FLAT_SDC := func=constraints/g125/tseq_top_func.sdc twotile=constraints/g125/tseq_top_twotile.sdc \
  shift=constraints/tseq_top_shift.sdc
ifneq ($(filter tseq_top_q256 tseq_top_lp,$(SHIPPED_TOP)),)
SHIPPED_FLAT_SDC := func=constraints/q256/tseq_top_func.sdc twotile=constraints/q256/tseq_top_twotile.sdc \
  shift=constraints/q256/tseq_top_shift.sdc
endif

HANDOFF_TILE := tseq_tile$(SHIPPED_SUFFIX)
HANDOFF_TOP := $(SHIPPED_TOP)
HANDOFF_TILE_SDC := $(G125_TILE_SDC)
ifneq ($(filter tseq_top_q256 tseq_top_lp,$(SHIPPED_TOP)),)
HANDOFF_TOP_SDC := $(Q256_SDC)
HANDOFF_VIEWS_SDC := constraints/handoff/tseq_top_q256_views.sdc
else
HANDOFF_TOP_SDC := $(G125_TOP_SDC) constraints/tseq_top_shift.sdc
HANDOFF_VIEWS_SDC := constraints/handoff/tseq_top_g125_views.sdc
endif
HANDOFF_ENV := FLOW_SETTINGS=$(SHIPPED_SETTINGS) TILE_VIEWS=$(SHIPPED_TILE_VIEWS) HANDOFF_TOP=$(SHIPPED) \
  HANDOFF_OUT=$(HANDOFF)/$(HANDOFF_TOP) HANDOFF_NAME=$(HANDOFF_TOP) HANDOFF_SDC=$(HANDOFF_VIEWS_SDC)

else ifneq ($(filter tseq_top tseq_top_eco1,$(SHIPPED_TOP)),)
ifeq ($(SHIPPED_TOP),tseq_top)
SHIPPED := $(TOP)
SHIPPED_CONFIG := signoff/tseq_top.toml
SHIPPED_DESIGN := design.json
SHIPPED_SOURCES := .
SHIPPED_STITCH_LOG := $(TOP)/place.log
SHIPPED_SOURCE_TARGET :=
else
SHIPPED := $(ECO1)
SHIPPED_CONFIG := signoff/tseq_top_eco1.toml
SHIPPED_DESIGN := designs/tseq_top_eco1.json
SHIPPED_SOURCES := $(ECO1_SRC)
SHIPPED_STITCH_LOG := $(ECO1)/edit.log
SHIPPED_SOURCE_TARGET := $(ECO1_SRC)/applied.txt
endif
SHIPPED_VERDICTS := $(SHIPPED)/signoff.verdict
SHIPPED_LIMITS := signoff/tseq_top.limits.toml
SHIPPED_LAYOUT := signoff/tseq_top.layout.toml
SHIPPED_LEF := $(TOP_LEF)
SHIPPED_TILE := $(TILE)
SHIPPED_TILE_LEVEL := tseq_tile
SHIPPED_TILE_CONFIG := signoff/tseq_tile.toml
SHIPPED_TILE_DESIGN := designs/tseq_tile.json
SHIPPED_TILE_VIEWS := $(TILE_VIEWS)
SHIPPED_TILE_READY :=
SHIPPED_SUFFIX :=
SHIPPED_FLAT_SDC :=
SHIPPED_EARLY :=

HANDOFF := build/handoff
HANDOFF_TILE := tseq_tile
HANDOFF_TOP := tseq_top
HANDOFF_TILE_SDC := $(TILE_SDC)
HANDOFF_TOP_SDC := $(TOP_SDC)
HANDOFF_VIEWS_SDC := constraints/handoff/tseq_top_views.sdc
HANDOFF_ENV := TILE_VIEWS=$(TILE_VIEWS) HANDOFF_TOP=$(SHIPPED)

else
$(error SHIPPED_TOP is tseq_top_lp, tseq_top_q256, tseq_top_eco3, tseq_top_eco2, tseq_top_spares, tseq_top_g125, tseq_top_eco1 or tseq_top, not $(SHIPPED_TOP))
endif

# Core period of the shipped top, from its design file, for the bench
SHIPPED_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  $(SHIPPED_DESIGN))

CHECKS ?= build/checks
export CHECKS_FOLDER := $(CHECKS)
CHECK_VIEWS := $(CHECKS)/views
SHIPPED_SRAM ?= fakeregfile_128x64
SRAM_MODEL := $(SHIPPED_SOURCES)/macros/$(SHIPPED_SRAM).sv
comma := ,

.PHONY: checks ci-checks check-faults check-scan-tile check-scan-top check-reset-rtl check-reset-netlist \
  check-equivalence-tile check-equivalence-top check-slack-gate check-slvt check-ir-sum check-power \
  check-flat-top check-gds-repro check-release-gds check-power-glitch

# The release GDS check rebuilds every earlier release, so it runs in make signoff alone
CI_CHECKS := check-scan-tile check-reset-rtl check-equivalence-tile check-equivalence-top check-slack-gate \
  check-slvt check-gds-repro check-flat-top
ALL_CHECKS := $(CI_CHECKS) check-release-gds check-scan-top check-reset-netlist check-ir-sum check-power

CI_VERDICTS := scan_shift_tseq_tile reset_x_rtl equivalence_tseq_tile equivalence_tseq_top slack_gate slvt_share \
  gds_repro flat_timing_tseq_top
ALL_VERDICTS := $(CI_VERDICTS) release_gds scan_shift_tseq_top reset_x_netlist ir_sum power_ratio

# Every check runs even when an earlier one fails, and the verdicts close the output. A check that
# stopped before its verdict leaves the old one out.
# $(call run_checks,targets,verdict names)
run_checks = status=0; rm -f $(patsubst %,$(CHECKS)/%/verdict.txt,$(2)); \
  $(MAKE) --no-print-directory -k $(1) || status=1; \
  echo "Verdicts:"; for name in $(2); do cat $(CHECKS)/$$name/verdict.txt 2>/dev/null || echo "FAIL $$name: no verdict"; done; \
  exit $$status

checks:
	@$(call run_checks,$(ALL_CHECKS),$(ALL_VERDICTS))

# In CI the checks start once the shipped chain is built, so that their make finds every layout
# stage done
ci-checks: $(if $(filter ci,$(MAKECMDGOALS)),ci-flow)
	@$(call run_checks,$(CI_CHECKS),$(CI_VERDICTS))

ci: ci-checks

# Bench, coverage and mutants of the shipped top's RTL and bench, and of the grade's tile with
# release 2.0 or earlier shipped, on every landing. They read no layout, so they start at once and run beside the flow (make -j). The early
# sign-offs run on each shipped level's placed DEF, and an ECO's top's on the DEF that the ECO
# routed.
.PHONY: ci-shipped ci-bench-tile ci-bench-top
CI_BENCH_THREADS := 4
ci-bench-tile: $(SHIPPED_SOURCE_TARGET) $(G125_SRC)/applied.txt
	$(if $(filter-out $(TILE) $(LP_TILE),$(SHIPPED_TILE)),signoff run $(SHIPPED_TILE_CONFIG) -j $(CI_BENCH_THREADS) \
	  --out $(SHIPPED_TILE)/signoff_bench --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage)

ci-bench-top: $(SHIPPED_SOURCE_TARGET)
	signoff run $(SHIPPED_CONFIG) -j $(TOP_THREADS) --out $(SHIPPED)/signoff_bench --only lock,design,bench,mutants,coverage

# With the derivative shipped, release 1.4's base and top take their early sign-offs too
ci-shipped: ci-bench-tile ci-bench-top ci-flow $(SHIPPED)/final.gds $(SHIPPED_TILE_VIEWS)/tseq_tile_TT.lib $(SHIPPED_EARLY) \
    $(if $(filter tseq_top_q256,$(SHIPPED_TOP)),early-spares early-eco3)
	$(if $(filter $(ECO1) $(ECO2) $(ECO3),$(SHIPPED)),signoff run $(SHIPPED_CONFIG) -j $(TOP_THREADS) --out $(SHIPPED)/signoff_early \
	  --early $(SHIPPED)/final.def)

ci: ci-shipped model-selftest $(if $(filter tseq_top_q256 tseq_top_lp,$(SHIPPED_TOP)),model-selftest-q256 q256-queue-compare \
  bench-readahead-fault)

# Views of each level from its last database: the routed one once it exists. Both come from the
# shipped levels, under the names tseq_tile and tseq_top whichever release or grade they are.
last_database = $(firstword $(wildcard $(1)/final.odb $(1)/route.odb $(1)/grt.odb $(1)/cts.odb $(1)/place.odb))
level_folder = $(if $(filter tseq_top,$(1)),$(SHIPPED),$(SHIPPED_TILE))

$(CHECK_VIEWS)/%/netlist.v: FORCE
	@db=$(call last_database,$(call level_folder,$*)); \
	test -n "$$db" || { echo "views of $*: $(call level_folder,$*) holds no database"; exit 1; }; \
	if [ ! -f $@ ] || [ $$db -nt $@ ] || [ scripts/export_views.tcl -nt $@ ] || \
	    [ "$$(cat $(@D)/source.txt 2>/dev/null)" != "$$db" ]; then \
	  routed=0; case $$db in */final.odb) routed=1;; esac; \
	  $(call export_views,$$db,$(@D),$$routed); \
	fi

TILE_NETLIST := $(CHECK_VIEWS)/tseq_tile/netlist.v
TOP_NETLIST := $(CHECK_VIEWS)/tseq_top/netlist.v

# An ECO's or a grade's top is built through its final stage before any check reads it, and its
# patched sources are in place, whatever the order in which make reaches the checks. So is a
# grade's tile.
SHIPPED_READY := $(SHIPPED_SOURCE_TARGET) $(if $(filter-out $(TOP),$(SHIPPED)),$(SHIPPED)/final.odb)
$(TOP_NETLIST): $(SHIPPED_READY)
$(TILE_NETLIST): $(SHIPPED_TILE_READY)

# Scan shift through every chain, chain lengths from the netlist and the flow's stitch log
check-scan-tile: $(TILE_NETLIST)
	python3 scripts/scan_shift.py --level tseq_tile --netlist $(TILE_NETLIST) --stitch-log $(SHIPPED_TILE)/place.log \
	  --simulate '$(CHECK_SHIFT_SIM)'

check-scan-top: $(TILE_NETLIST) $(TOP_NETLIST) $(SHIPPED_READY)
	python3 scripts/scan_shift.py --level tseq_top --netlist $(TOP_NETLIST) --stitch-log $(SHIPPED_STITCH_LOG) \
	  --tile-netlist $(TILE_NETLIST) --tile-stitch-log $(SHIPPED_TILE)/place.log --models $(SRAM_MODEL) \
	  --simulate '$(CHECK_SHIFT_SIM)'

# Four-state start of the top: RTL, and the last netlists
check-reset-rtl: $(SHIPPED_SOURCE_TARGET)
	python3 scripts/reset_x.py --design $(SHIPPED_DESIGN) --models $(SRAM_MODEL) --simulate '$(CHECK_RESET_SIM)'

check-reset-netlist: $(TILE_NETLIST) $(TOP_NETLIST) $(SHIPPED_READY)
	python3 scripts/reset_x.py --design $(SHIPPED_DESIGN) --netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) --models $(SRAM_MODEL) \
	  --simulate '$(CHECK_RESET_SIM)'

# Equivalence of each level's last netlist with its RTL
check-equivalence-tile: $(TILE_NETLIST) $(SHIPPED_SOURCE_TARGET)
	python3 scripts/equivalence.py --level tseq_tile --netlist $(TILE_NETLIST) --design $(SHIPPED_TILE_DESIGN) \
	  --hints $(SHIPPED_TILE)/synth/stages --reference '$(CHECK_EQUIV_REFERENCE_tseq_tile)' \
	  --job $(CHECK_EQUIV_JOB_tseq_tile) --prove '$(CHECK_EQUIV_PROVE)' --threads $(CHECK_THREADS)

check-equivalence-top: $(TOP_NETLIST) $(SHIPPED_READY) $(SHIPPED)/synth.v
	python3 scripts/equivalence.py --level tseq_top --netlist $(TOP_NETLIST) --design $(SHIPPED_DESIGN) \
	  --models $(SRAM_MODEL) --hints $(SHIPPED)/synth/stages --reference '$(CHECK_EQUIV_REFERENCE_tseq_top)' \
	  --job $(CHECK_EQUIV_JOB_tseq_top) --prove '$(CHECK_EQUIV_PROVE)' --threads $(CHECK_THREADS)

# Slack, unrouted nets and router violations of each level's last stage, unless signoff/pending lists them
check-slack-gate: $(SHIPPED_READY) $(SHIPPED_TILE_READY)
	python3 scripts/slack_gate.py --level $(SHIPPED_TILE_LEVEL)=$(SHIPPED_TILE) \
	  $(if $(SHIPPED_BASE),--level $(SHIPPED_BASE)=$(SPARES)) $(addprefix --level ,$(SHIPPED_BETWEEN)) \
	  --level $(SHIPPED_TOP)=$(SHIPPED)

check-slvt: $(TILE_NETLIST) $(TOP_NETLIST)
	python3 scripts/slvt_share.py --tile $(TILE_NETLIST) --top $(TOP_NETLIST)

# Drops of both levels from their sign-off reports, each of the layout built now. The top's counts
# the SRAM at the figure of its locked limits.
check-ir-sum:
	python3 scripts/ir_sum.py --tile $(SHIPPED_TILE)/signoff/report.json --tile-layout $(SHIPPED_TILE)/final.def \
	  --top $(SHIPPED)/signoff/report.json --top-layout $(SHIPPED)/final.def

# Power ratios from the bench's runs on the final netlists. Release 2.1's idle and two-tile power may
# be no higher in mW than release 2.0's, which it replaces (release 2.0's own check at f8a0d69).
SHIPPED_POWER_BOUNDS := $(if $(filter tseq_top_lp,$(SHIPPED_TOP)),--at-most idle=10.17 --at-most twotile=23.65)
# Power ratios from the bench's runs on the final netlists
check-power: $(TILE_NETLIST) $(TOP_NETLIST) $(SHIPPED_READY)
	python3 scripts/power_ratio.py --design $(SHIPPED_DESIGN) --limits $(SHIPPED_LIMITS) --views $(CHECK_VIEWS) \
	  --models $(SRAM_MODEL) --simulate '$(CHECK_BENCH_SIM)' --timer '$(CHECK_POWER)' --sram $(SHIPPED_SRAM) $(CHECK_POWER_FLAGS) \
	  $(SHIPPED_POWER_BOUNDS)

# Flat timing of the top with every tile copy, each mode at SS and FF
check-flat-top: $(TILE_NETLIST) $(TOP_NETLIST)
	python3 scripts/flat_timing.py --level tseq_top --views $(CHECK_VIEWS) --timer '$(CHECK_TIMER)' \
	  $(addprefix --sdc ,$(SHIPPED_FLAT_SDC))

# Power with the final layouts' delays at TT, against the same runs without delays. It takes about
# half an hour on three threads, so it stands outside make checks.
check-power-glitch: $(TILE_NETLIST) $(TOP_NETLIST) $(SHIPPED_READY)
	python3 scripts/power_glitch.py --design $(SHIPPED_DESIGN) --views $(CHECK_VIEWS) --models $(SRAM_MODEL) \
	  --sdf-session '$(CHECK_TIMER)' \
	  --simulate '$(CHECK_SDF_SIM)' --simulate-zero '$(CHECK_SDF_ZERO_SIM)' --coverage '$(CHECK_SDF_COVERAGE)' \
	  --timer '$(CHECK_POWER)'

# Each level's GDS streamed a second time from the same routed DEF, against the one built. Release
# 1.0's and 1.1's levels are streamed together, a grade's tile and top on their own, since the
# releases' GDS are held to their checksums below.
GDS_AGAIN := $(CHECKS)/gds_repro

ifeq ($(SHIPPED_TILE),$(TILE))
check-gds-repro: $(TILE)/final.gds $(TOP)/final.gds $(SHIPPED)/final.gds
	@mkdir -p $(GDS_AGAIN)
	$(call stream_tile,$(GDS_AGAIN)/tseq_tile.gds,$(GDS_AGAIN)/tseq_tile.log)
	$(call stream_top,$(GDS_AGAIN)/tseq_top.gds,$(GDS_AGAIN)/tseq_tile.gds,$(GDS_AGAIN)/tseq_top.log)
	$(if $(filter-out $(TOP),$(SHIPPED)),$(call stream_top,$(GDS_AGAIN)/$(SHIPPED_TOP).gds,$(GDS_AGAIN)/tseq_tile.gds,$(GDS_AGAIN)/$(SHIPPED_TOP).log,$(SHIPPED)/final.def))
	python3 scripts/gds_repro.py --pair tseq_tile=$(TILE)/final.gds,$(GDS_AGAIN)/tseq_tile.gds \
	  --pair tseq_top=$(TOP)/final.gds,$(GDS_AGAIN)/tseq_top.gds \
	  $(if $(filter-out $(TOP),$(SHIPPED)),--pair $(SHIPPED_TOP)=$(SHIPPED)/final.gds$(comma)$(GDS_AGAIN)/$(SHIPPED_TOP).gds)
else
check-gds-repro: $(SHIPPED_TILE)/final.gds $(SHIPPED)/final.gds
	@mkdir -p $(GDS_AGAIN)
	$(call stream_tile,$(GDS_AGAIN)/$(SHIPPED_TILE_LEVEL).gds,$(GDS_AGAIN)/$(SHIPPED_TILE_LEVEL).log,$(SHIPPED_TILE)/final.def)
	$(call stream_top,$(GDS_AGAIN)/$(SHIPPED_TOP).gds,$(GDS_AGAIN)/$(SHIPPED_TILE_LEVEL).gds,$(GDS_AGAIN)/$(SHIPPED_TOP).log,$(SHIPPED)/final.def,$(SHIPPED_LEF),$(SHIPPED_SRAM))
	python3 scripts/gds_repro.py --pair $(SHIPPED_TILE_LEVEL)=$(SHIPPED_TILE)/final.gds,$(GDS_AGAIN)/$(SHIPPED_TILE_LEVEL).gds \
	  --pair $(SHIPPED_TOP)=$(SHIPPED)/final.gds,$(GDS_AGAIN)/$(SHIPPED_TOP).gds
endif

# The released GDS, rebuilt from each release's sources, against the checksums of the releases'
# records: release 1.0's tile and top, release 1.1's top (the ECO's), whose tile is release 1.0's,
# release 1.2's tile and top, the 1.25 GHz grade, release 1.3's base and top on that tile,
# release 1.4's top and release 2.0's, the derivative on release 1.2's tile
RELEASE_SUMS := eco/release-1.0.sha256 eco/release-1.1.sha256 eco/release-1.2.sha256 eco/release-1.3.sha256 \
  eco/release-1.4.sha256 eco/release-2.0.sha256
RELEASE_GDS := tseq_tile=$(TILE)/final.gds tseq_top=$(TOP)/final.gds tseq_top_eco1=$(ECO1)/final.gds \
  tseq_tile_g125=$(G125_TILE)/final.gds tseq_top_g125=$(G125_TOP)/final.gds \
  tseq_top_spares=$(SPARES)/final.gds tseq_top_eco2=$(ECO2)/final.gds tseq_top_eco3=$(ECO3)/final.gds \
  tseq_top_q256=$(Q256)/final.gds
RELEASE_GDS_FILES := $(foreach pair,$(RELEASE_GDS),$(lastword $(subst =, ,$(pair))))

check-release-gds: $(RELEASE_GDS_FILES)
	python3 scripts/gds_repro.py --name release_gds $(addprefix --expect ,$(RELEASE_SUMS)) \
	  $(addprefix --pair ,$(RELEASE_GDS))

# Each check on its bad input from tests/cases, which must fail with the expected reason
# $(call expect_failure,name,expected text,command)
expect_failure = { if $(3) > $(CHECKS)/$(1).out 2>&1; then echo "not seen to fail: $(1)"; exit 1; fi; \
  grep -q -- '$(2)' $(CHECKS)/$(1)/verdict.txt || { echo "failed otherwise: $$(cat $(CHECKS)/$(1)/verdict.txt)"; exit 1; }; \
  echo "seen to fail: $$(cat $(CHECKS)/$(1)/verdict.txt)"; }

check-faults: $(TILE_NETLIST) $(TOP_NETLIST) $(SHIPPED_SOURCE_TARGET) $(SHIPPED_TILE)/final.gds $(SHIPPED)/final.gds \
    $(RELEASE_GDS_FILES)
	@mkdir -p $(CHECKS)
	@$(call expect_failure,scan_shift_fault,chain 0,python3 scripts/scan_shift.py --name scan_shift_fault \
	  --level tseq_tile --netlist $(TILE_NETLIST) --stitch-log $(SHIPPED_TILE)/place.log --simulate '$(CHECK_SHIFT_SIM)' \
	  --fault tests/cases/scan_shift_enable_low.txt)
	@$(call expect_failure,reset_x_fault,xtr_trig_pos xxxxx,python3 scripts/reset_x.py --name reset_x_fault \
	  --design $(SHIPPED_DESIGN) --models $(SRAM_MODEL) --simulate '$(CHECK_RESET_SIM)' \
	  --fault tests/cases/reset_x_lost_reset.txt)
	@$(call expect_failure,equivalence_fault,exit 1$(comma) not proved,python3 scripts/equivalence.py \
	  --name equivalence_fault --level tseq_tile --netlist $(TILE_NETLIST) --design $(SHIPPED_TILE_DESIGN) \
	  --hints $(SHIPPED_TILE)/synth/stages --reference '$(CHECK_EQUIV_REFERENCE_tseq_tile)' \
	  --job $(CHECK_EQUIV_JOB_tseq_tile) --prove '$(CHECK_EQUIV_PROVE)' --threads $(CHECK_THREADS) \
	  --fault tests/cases/equivalence_inverted_map.txt)
	@$(call expect_failure,slack_gate_fault,unrouted,python3 scripts/slack_gate.py --name slack_gate_fault \
	  --level tseq_tile=tests/cases/slack_gate_faulty)
	@$(call expect_failure,slack_gate_garbled,can be read,python3 scripts/slack_gate.py --name slack_gate_garbled \
	  --level tseq_tile=tests/cases/slack_gate_garbled)
	@$(call expect_failure,slvt_share_fault,tseq_tile 60.0%,python3 scripts/slvt_share.py --name slvt_share_fault \
	  --tile tests/cases/slvt_share_over.v --top $(TOP_NETLIST))
	@$(call expect_failure,ir_sum_fault,over on VDD,python3 scripts/ir_sum.py --name ir_sum_fault \
	  --tile tests/cases/ir_sum_tile.json --top tests/cases/ir_sum_top.json)
	@$(call expect_failure,flat_timing_fault,func SS setup -,python3 scripts/flat_timing.py --name flat_timing_fault \
	  --level tseq_tile --views $(CHECK_VIEWS) --timer '$(CHECK_TIMER)' --sdc func=tests/cases/flat_timing_fast_clock.sdc)
	@if python3 scripts/worst_paths.py --build build --tile $(SHIPPED_TILE_LEVEL) --top $(SHIPPED_TOP) \
	    --output $(CHECKS)/worst_paths_fault.rst --report $(SHIPPED_TOP)/func/SS/setup=tests/cases/worst_paths_truncated.rpt \
	    > $(CHECKS)/worst_paths_fault.out 2>&1; \
	  then echo "not seen to fail: worst_paths"; exit 1; fi; \
	  grep -q "ends before" $(CHECKS)/worst_paths_fault.out || { echo "failed otherwise: worst_paths"; exit 1; }; \
	  echo "seen to fail: $$(tail -1 $(CHECKS)/worst_paths_fault.out)"
	@$(call expect_failure,power_glitch_fault,not every delay was taken,python3 scripts/power_glitch.py \
	  --name power_glitch_fault --flat-names --design $(SHIPPED_DESIGN) --views $(CHECK_VIEWS) --models $(SRAM_MODEL) \
	  --sdf-session '$(CHECK_TIMER)' --simulate '$(CHECK_SDF_SIM)' --simulate-zero '$(CHECK_SDF_ZERO_SIM)' \
	  --coverage '$(CHECK_SDF_COVERAGE)' --timer '$(CHECK_POWER)')
	@$(call expect_failure,power_glitch_listing_short,not every delay was taken,python3 scripts/power_glitch.py \
	  --name power_glitch_listing_short --coverage-listing tests/cases/power_glitch_listing_short.txt 5)
	@$(call expect_failure,power_glitch_listing_all,not every delay was taken,python3 scripts/power_glitch.py \
	  --name power_glitch_listing_all --coverage-listing tests/cases/power_glitch_listing_all.txt 5)
	@$(call expect_failure,gds_repro_fault,differs for $(SHIPPED_TILE_LEVEL),python3 scripts/gds_repro.py \
	  --name gds_repro_fault --pair $(SHIPPED_TILE_LEVEL)=$(SHIPPED_TILE)/final.gds$(comma)$(SHIPPED)/final.gds)
	@$(call expect_failure,release_gds_fault,GDS differs from the release.* for tseq_tile$$,python3 scripts/gds_repro.py \
	  --name release_gds_fault --expect tests/cases/release_gds_wrong.sha256 --expect eco/release-1.1.sha256 \
	  --expect eco/release-1.2.sha256 --expect eco/release-1.3.sha256 --expect eco/release-1.4.sha256 --expect eco/release-2.0.sha256 $(addprefix --pair ,$(RELEASE_GDS)))
	@$(call expect_failure,release_gds_fault_1.1,GDS differs from the release.* for tseq_top_eco1$$,python3 \
	  scripts/gds_repro.py --name release_gds_fault_1.1 --expect eco/release-1.0.sha256 \
	  --expect tests/cases/release_gds_wrong_1.1.sha256 --expect eco/release-1.2.sha256 --expect eco/release-1.3.sha256 \
	  --expect eco/release-1.4.sha256 --expect eco/release-2.0.sha256 $(addprefix --pair ,$(RELEASE_GDS)))
	@$(call expect_failure,release_gds_fault_1.2,GDS differs from the release.* for tseq_top_g125$$,python3 \
	  scripts/gds_repro.py --name release_gds_fault_1.2 --expect eco/release-1.0.sha256 --expect eco/release-1.1.sha256 \
	  --expect tests/cases/release_gds_wrong_1.2.sha256 --expect eco/release-1.3.sha256 --expect eco/release-1.4.sha256 \
	  --expect eco/release-2.0.sha256 $(addprefix --pair ,$(RELEASE_GDS)))
	@$(call expect_failure,release_gds_fault_1.3,GDS differs from the release.* for tseq_top_eco2$$,python3 \
	  scripts/gds_repro.py --name release_gds_fault_1.3 --expect eco/release-1.0.sha256 --expect eco/release-1.1.sha256 \
	  --expect eco/release-1.2.sha256 --expect tests/cases/release_gds_wrong_1.3.sha256 --expect eco/release-1.4.sha256 \
	  --expect eco/release-2.0.sha256 $(addprefix --pair ,$(RELEASE_GDS)))
	@$(call expect_failure,release_gds_fault_1.4,GDS differs from the release.* for tseq_top_eco3$$,python3 \
	  scripts/gds_repro.py --name release_gds_fault_1.4 --expect eco/release-1.0.sha256 --expect eco/release-1.1.sha256 \
	  --expect eco/release-1.2.sha256 --expect eco/release-1.3.sha256 --expect tests/cases/release_gds_wrong_1.4.sha256 \
	  --expect eco/release-2.0.sha256 $(addprefix --pair ,$(RELEASE_GDS)))
	@$(call expect_failure,release_gds_fault_2.0,GDS differs from the release.* for tseq_top_q256$$,python3 \
	  scripts/gds_repro.py --name release_gds_fault_2.0 --expect eco/release-1.0.sha256 --expect eco/release-1.1.sha256 \
	  --expect eco/release-1.2.sha256 --expect eco/release-1.3.sha256 --expect eco/release-1.4.sha256 \
	  --expect tests/cases/release_gds_wrong_2.0.sha256 $(addprefix --pair ,$(RELEASE_GDS)))
	@$(call expect_failure,power_ratio_fault,idle 100.0% over,python3 scripts/power_ratio.py --name power_ratio_fault \
	  --design $(SHIPPED_DESIGN) --limits $(SHIPPED_LIMITS) --views $(CHECK_VIEWS) --models $(SRAM_MODEL) \
	  --simulate '$(CHECK_BENCH_SIM)' --timer '$(CHECK_POWER)' --sram $(SHIPPED_SRAM) --run idle=+test=workload)
	@$(call expect_failure,power_bound_fault,idle .* mW over 1 mW,python3 scripts/power_ratio.py --name power_bound_fault \
	  --design $(SHIPPED_DESIGN) --limits $(SHIPPED_LIMITS) --views $(CHECK_VIEWS) --models $(SRAM_MODEL) \
	  --simulate '$(CHECK_BENCH_SIM)' --timer '$(CHECK_POWER)' --sram $(SHIPPED_SRAM) --at-most idle=1)

# Model self-test
# The reference model against hand-worked cases: the every-release cases on the base's model, the
# held trigger's on the shipped top's, and a copy of each with one wrong expected value, which must
# fail at exactly that line.
# $(call selftest_case,folder,case,expected failure or empty)
selftest_case = (cd $(1) && $(call simulate,tb/tseq_model_selftest.f,tseq_model_selftest,1,+case=$(CURDIR)/tests/cases/$(2).txt)) \
  > build/selftest/$(2).log 2>&1; verdict=$$(tail -1 build/selftest/$(2).log); \
  if [ -z "$(3)" ]; then \
    if [ "$$verdict" = "BENCH PASS" ]; then echo "PASS model_selftest $(2): $$(grep -h 'model self-test:' build/selftest/$(2).log)"; \
    else echo "FAIL model_selftest $(2): $$verdict"; status=1; fi; \
  elif [ "$$verdict" != "BENCH PASS" ] && [ "$$(grep -c 'line [0-9]*: ' build/selftest/$(2).log)" = 1 ] && \
    grep -q '$(3)' build/selftest/$(2).log; then echo "PASS model_selftest $(2): fails at $(3) as it must"; \
  else echo "FAIL model_selftest $(2): not seen to fail at $(3) alone"; status=1; fi;

.PHONY: model-selftest
model-selftest: $(SHIPPED_SOURCE_TARGET)
	@mkdir -p build/selftest; status=0; \
	$(call selftest_case,.,model_edges,) \
	$(call selftest_case,.,model_edges_wrong,line 155: ) \
	$(call selftest_case,$(SHIPPED_SOURCES),model_hold,) \
	$(call selftest_case,$(SHIPPED_SOURCES),model_hold_wrong,line 47: ) \
	exit $$status

# Late change 3's bench part on release 1.3's RTL, where it must fail with the false trigger that
# the change corrects: the patched sources of release 1.4 with release 1.3's top module
.PHONY: bench-capture-mode-fault
bench-capture-mode-fault: $(ECO3_SRC)/applied.txt $(ECO2_SRC)/applied.txt
	rm -rf build/capture_mode_fault
	cp -r $(ECO3_SRC) build/capture_mode_fault
	cp $(ECO2_SRC)/rtl/top/tseq_top.sv build/capture_mode_fault/rtl/top/tseq_top.sv
	-(cd build/capture_mode_fault && $(call simulate,tb/tseq_tb.f,tseq_tb,1,+test=twotile+hold_twotile+mode_edge \
	  +period_ns=$(SHIPPED_PERIOD_NS))) > build/capture_mode_fault.log 2>&1
	@grep "MISMATCH" build/capture_mode_fault.log | head -4
	@if [ "$$(tail -1 build/capture_mode_fault.log)" = "BENCH PASS" ]; then echo "FAIL: mode_edge passed on release 1.3's RTL"; exit 1; fi
	@grep -q "MODE 0 to 1, phase 5: trigger at position 0" build/capture_mode_fault.log \
	  || { echo "FAIL: mode_edge failed on release 1.3's RTL otherwise"; exit 1; }
	@echo "PASS: mode_edge fails on release 1.3's RTL, with $$(grep -c MISMATCH build/capture_mode_fault.log) mismatches and the false trigger"

# Seed sweep, outside CI
# Every run of the shipped top's design file on 32 seeds in the simulator, four at a time, with the
# minimum of each run's own counts over the seeds. The sign-off keeps the default seed.
BENCH_SEED_COMMAND = $(call simulate,tb/tseq_tb.f,tseq_tb,{seed},+test={run} +seed={seed} +period_ns=$(SHIPPED_PERIOD_NS))
.PHONY: bench-seeds
bench-seeds: $(SHIPPED_SOURCE_TARGET)
	@mkdir -p build/bench_seeds
	python3 scripts/bench_seeds.py --command '$(BENCH_SEED_COMMAND)' --directory $(SHIPPED_SOURCES) --jobs 4 \
	  --label "$(SHIPPED_TOP)'s bench, the runs of $(SHIPPED_DESIGN), in the simulator" \
	  --logs build/bench_seeds/failed --raw build/bench_seeds/counts.txt --record build/bench_seeds/record.txt \
	  $(filter-out timestamp_wrap,$(BENCH_RUNS))

# Testbench
# Every run of the bench in the simulator, with one seed; the sign-off command runs them too. The
# runs are those of the shipped top's design file, whose chained parts run in one simulation, as in
# the sign-off, whose bench has twelve runs at most.
# timestamp_wrap deposits a count inside the design, which the sign-off's bench may not, and runs
# here alone.
# The bench is the shipped top's, from its patched copy of the sources where it has one, and runs
# at the period of its design file.
BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(arg.removeprefix("+test=") for arg in \
  json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SHIPPED_DESIGN)) timestamp_wrap
BENCH_SEED ?= 1

.PHONY: bench
bench: $(SHIPPED_SOURCE_TARGET)
	@mkdir -p build/bench_runs; status=0; \
	for run in $(BENCH_RUNS); do \
	  (cd $(SHIPPED_SOURCES) && $(call simulate,tb/tseq_tb.f,tseq_tb,$(BENCH_SEED),+test=$$run +period_ns=$(SHIPPED_PERIOD_NS))) \
	    > build/bench_runs/$$run.log 2>&1; \
	  verdict=$$(tail -1 build/bench_runs/$$run.log); echo "$$run: $$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Hand-off views
# GDS, LEF, Liberty, netlists, parasitics and constraints of the shipped tile and top, with the IR
# maps of their last whole sign-off and the power figures of the three workloads. Release 1.0's and
# 1.1's go under build/handoff, and the 1.25 GHz grade's under build/handoff/g125 with the grade's
# level names in every file name. Each corner's timing view of the top is written in a session of
# its own.
SHIPPED_TILE_ABSTRACT := $(SHIPPED_TILE_VIEWS)/tseq_tile.lef $(TILE_CORNERS:%=$(SHIPPED_TILE_VIEWS)/tseq_tile_%.lib)

# $(call handoff_level,view name,hand-off name,build folder,constraints)
# Constraints keep their places below constraints/, since a grade's mode files read the shared ones
# from the folder above.
define handoff_level
	mkdir -p $(HANDOFF)/$(2)/effective
	cp $(3)/final.gds $(HANDOFF)/$(2)/$(2).gds
	cp $(CHECK_VIEWS)/$(1)/netlist.v $(HANDOFF)/$(2)/$(2).v
	cp $(CHECK_VIEWS)/$(1)/parasitics.spef $(HANDOFF)/$(2)/$(2).spef
	cd constraints && cp --parents $(patsubst constraints/%,%,$(4)) $(CURDIR)/$(HANDOFF)/$(2)/
	@set -e; for sdc in $(3)/signoff/timing/*/*/effective.sdc; do \
	  test -f $$sdc || { echo "handoff: no sign-off constraints in $(3), run make signoff first"; exit 1; }; \
	  mode_corner=$${sdc#$(3)/signoff/timing/}; \
	  cp $$sdc $(HANDOFF)/$(2)/effective/$$(dirname $$mode_corner | tr / _).sdc; \
	done
	@set -e; for net in VDD VSS; do \
	  test -f $(3)/signoff/ir/$$net.voltage.csv || { echo "handoff: no IR map of $(3), run make signoff first"; exit 1; }; \
	  cp $(3)/signoff/ir/$$net.voltage.csv $(HANDOFF)/$(2)/$(2).ir_$$net.csv; \
	done
endef

.PHONY: handoff
handoff: $(SHIPPED_TILE)/final.gds $(SHIPPED_TILE_ABSTRACT) $(SHIPPED)/final.gds $(TILE_NETLIST) $(TOP_NETLIST) check-power
	$(call layout,flow/handoff/top_lef.tcl,$(HANDOFF)/top_lef.log,$(HANDOFF_ENV))
	$(foreach corner,SS TT FF,$(call layout,flow/handoff/top_liberty.tcl,$(HANDOFF)/top_lib_$(corner).log,$(HANDOFF_ENV) FLOW_CORNER=$(corner)) &&) true
	$(call handoff_level,tseq_tile,$(HANDOFF_TILE),$(SHIPPED_TILE),$(HANDOFF_TILE_SDC))
	$(call handoff_level,tseq_top,$(HANDOFF_TOP),$(SHIPPED),$(HANDOFF_TOP_SDC))
	cp $(SHIPPED_TILE_VIEWS)/tseq_tile.lef $(HANDOFF)/$(HANDOFF_TILE)/$(HANDOFF_TILE).lef
	$(foreach corner,$(TILE_CORNERS),cp $(SHIPPED_TILE_VIEWS)/tseq_tile_$(corner).lib $(HANDOFF)/$(HANDOFF_TILE)/$(HANDOFF_TILE)_$(corner).lib &&) true
	cp $(HANDOFF_VIEWS_SDC) $(HANDOFF)/$(HANDOFF_TOP)/
	$(call ir_pictures,$(HANDOFF)/$(HANDOFF_TILE)/$(HANDOFF_TILE).ir.png,$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).ir.png)
	cp $(CHECKS)/power_ratio/power.txt $(CHECKS)/power_ratio/power.json $(HANDOFF)/
	$(if $(SHIPPED_BASE),cd $(SPARES) && sha256sum final.gds | sed 's/final.gds/$(SHIPPED_BASE).gds/' \
	  > $(CURDIR)/$(HANDOFF)/$(SHIPPED_BASE).gds.sha256)
	python3 scripts/power_table.py --power $(CHECKS)/power_ratio/power.json --run '$(RUN_NAME)' -o $(HANDOFF)/power.rst
	@echo "hand-off views in $(HANDOFF)"

# Drop maps of the last whole sign-off of each shipped level, and the power table, for runs/
# $(call ir_pictures,tile png,top png)
RUN_NAME ?= last whole sign-off
ir_pictures = python3 scripts/ir_map.py --level $(HANDOFF_TILE) --ir $(SHIPPED_TILE)/signoff/ir \
  --layout $(SHIPPED_TILE)/final.def --run '$(RUN_NAME)' -o $(1) && \
  python3 scripts/ir_map.py --level $(HANDOFF_TOP) --ir $(SHIPPED)/signoff/ir --layout $(SHIPPED)/final.def \
  --sources $(SHIPPED_LAYOUT) --run '$(RUN_NAME)' -o $(2)

.PHONY: run-pictures worst-paths
# A top on the grade's tile keeps the tile's drop map of release 1.2, whose tile it shares, and gets
# a power table of its own
RUN_POWER_TABLE := runs/power$(if $(SHIPPED_BASE)$(filter tseq_top_spares,$(SHIPPED_TOP)),_$(SHIPPED_TOP),$(SHIPPED_SUFFIX)).rst
run-pictures:
	$(if $(SHIPPED_BASE)$(filter tseq_top_spares,$(SHIPPED_TOP)),python3 scripts/ir_map.py --level $(HANDOFF_TOP) \
	  --ir $(SHIPPED)/signoff/ir --layout $(SHIPPED)/final.def --sources $(SHIPPED_LAYOUT) --run '$(RUN_NAME)' \
	  -o runs/ir_$(HANDOFF_TOP).png,$(call ir_pictures,runs/ir_$(HANDOFF_TILE).png,runs/ir_$(HANDOFF_TOP).png))
	python3 scripts/power_table.py --power $(CHECKS)/power_ratio/power.json --run '$(RUN_NAME)' -o $(RUN_POWER_TABLE)

# Worst path of each level, mode and corner from the last whole sign-off's own reports
worst-paths:
	python3 scripts/worst_paths.py --build build --tile $(SHIPPED_TILE_LEVEL) --top $(SHIPPED_TOP) \
	  --output runs/worst_paths$(if $(filter-out tseq_top,$(SHIPPED_TOP)),_$(SHIPPED_TOP)).rst

# Sign-off of the whole design
# The shipped levels from their sources to GDS, the whole sign-off of the shipped tile and then of
# the shipped top, the project's own checks and the hand-off, each step run even when an earlier one
# fails. Release 1.0's levels and release 1.1's ECO are rebuilt and held to their release checksums
# by an own check, and are not signed off again unless they are the shipped ones. The record closes
# the output and build/signoff_record.txt. RELEASE=1 runs both sign-offs with the release bars.
.PHONY: signoff
signoff:
	@start=$$(date +%s); status=0; \
	for verdict in $(SHIPPED_VERDICTS); do $(MAKE) --no-print-directory $$verdict || status=1; done; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(if $(SHIPPED_BASE),$(MAKE) --no-print-directory checks SHIPPED_TOP=$(SHIPPED_BASE) || status=1;) \
	$(MAKE) --no-print-directory handoff || status=1; \
	python3 scripts/signoff_record.py --start $$start --status $$status \
	  --command "make $(filter -j%,$(MAKEFLAGS)) signoff$(if $(RELEASE), RELEASE=$(RELEASE))" \
	  --threads "tile $(THREADS), top $(TOP_THREADS), own checks $(CHECK_THREADS)" \
	  --level $(SHIPPED_TILE_LEVEL)=$(SHIPPED_TILE)/signoff.log $(if $(SHIPPED_BASE),--level $(SHIPPED_BASE)=$(SPARES)/signoff.log) \
	  $(foreach level,$(SHIPPED_BETWEEN),--level $(level)/signoff.log) --level $(SHIPPED_TOP)=$(SHIPPED)/signoff.log \
	  --verdicts $(CHECKS) $(ALL_VERDICTS:%=--check %) \
	  $(if $(SHIPPED_BASE),--base $(SHIPPED_BASE) --base-verdicts build/checks_spares --base-gds $(SPARES)/final.gds) \
	  --gds $(HANDOFF)/$(HANDOFF_TILE)/$(HANDOFF_TILE).gds --gds $(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds \
	  > build/signoff_record.txt; status=$$?; cat build/signoff_record.txt; exit $$status
