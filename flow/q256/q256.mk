# Layout of the 256-record derivative, tseq_top_q256
# Included by the Makefile after the derivative's source rule. The top is synthesized from the
# derivative's sources at the grade's 800 ps against the grade's tile views, which make builds
# first, and laid out by the top's stages, with the derivative's own
# floorplan, clock tree and ECO scripts in flow/q256/ and its settings sourced after the base's.

Q256_SDC := $(sort $(wildcard constraints/q256/tseq_top_*.sdc))
Q256_MACRO_LIBS := $(G125_TILE_VIEWS)/tseq_tile_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# The grade's tile views and stream are prerequisites of synthesis, so that a clean build makes
# the tile first, and their content enters every stage's stamp.
Q256_TILE_FILES := $(G125_TILE_VIEWS)/tseq_tile.lef $(TILE_CORNERS:%=$(G125_TILE_VIEWS)/tseq_tile_%.lib) \
  $(G125_TILE)/final.gds
Q256_TILE_HASH = $(firstword $(shell sha256sum $(Q256_TILE_FILES) | sha256sum))
Q256_VIEWS := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
Q256_CORNER_VIEWS := $(Q256_VIEWS)
Q256_ENV := FLOW_SETTINGS=flow/q256/top.tcl TILE_VIEWS=$(G125_TILE_VIEWS) $(TOP_HOOKS)
Q256_FLOW := $(SPARES_FLOW) flow/q256/top.tcl
Q256_TIMING := flow/top/corner_views.tcl flow/common/read_corners.tcl flow/common/stage_reports.tcl \
  $(Q256_FLOW) $(Q256_SDC) $(Q256_CORNER_VIEWS) tools/hooks/estimates.tcl tools/tools.mk
$(Q256)/%: private THREADS := $(TOP_THREADS)

.PHONY: synth-q256 floorplan-q256 grid-q256 place-q256 cts-q256 grt-q256 route-q256 eco-q256 gds-q256 \
  picture-q256 early-q256 bump-sources-q256 check-floorplan-q256 slack-q256

synth-q256: $(Q256)/synth.v
floorplan-q256: $(Q256)/floorplan.def
grid-q256: $(Q256)/grid.def
place-q256: $(Q256)/place.def
cts-q256: $(Q256)/cts.odb
grt-q256: $(Q256)/grt.odb
eco-q256: $(Q256)/eco.odb
route-q256: $(Q256)/final.def
gds-q256: $(Q256)/final.gds
picture-q256: runs/tseq_top_q256.png

# Synthesis, with the tiles and both banks as boxes and the composer stages kept whole
# The stamp takes the RTL's content, so that a change of the bench alone leaves the netlist be
Q256_RTL_HASH = $(firstword $(shell sha256sum $(Q256_TOP_RTL) | sha256sum))

$(Q256)/synth.stamp: $(Q256_SDC) $(Q256_VIEWS) $(Q256_TILE_FILES) tools/synth.tcl tools/tools.mk FORCE | $(Q256_SRC)/applied.txt
	$(call stamp,$(SYNTH_VT) $(SYNTH_EFFORT) $(Q256_TILE_HASH) $(Q256_RTL_HASH))

$(Q256)/synth.v: $(Q256)/synth.stamp
	$(call synthesize,tseq_top,$(Q256_TOP_RTL),constraints/q256/tseq_top_func.sdc,$@,$(Q256)/synth,$(Q256_MACRO_LIBS),tseq_tile fakeram7_128x64,tseq_compose_stage tseq_reset_sync)

# Floorplan: outline, tiles, banks, regions, pins and taps
$(Q256)/floorplan.stamp: $(Q256)/synth.v flow/q256/floorplan.tcl flow/q256/macros.tcl flow/top/regions.tcl \
    flow/top/pins.tcl flow/common/scan_swap.tcl $(Q256_FLOW) $(Q256_VIEWS) tools/tools.mk FORCE
	$(call stamp,$(Q256_TILE_HASH))

$(Q256)/floorplan.odb $(Q256)/floorplan.def &: $(Q256)/floorplan.stamp
	$(call layout,flow/q256/floorplan.tcl,$(Q256)/floorplan.log,$(Q256_ENV))

# Power grid and the bump sources
$(Q256)/grid.stamp: $(Q256)/floorplan.odb flow/top/grid.tcl flow/top/bumps.tcl $(Q256_FLOW) $(Q256_VIEWS) \
    tools/tools.mk FORCE
	$(call stamp,$(Q256_TILE_HASH))

$(Q256)/grid.odb $(Q256)/grid.def $(Q256)/bump_sources.toml &: $(Q256)/grid.stamp
	$(call layout,flow/top/grid.tcl,$(Q256)/grid.log,$(Q256_ENV))

# Placement, with the spare clusters and the chains after the first global placement
$(Q256)/place.stamp: $(Q256)/grid.odb flow/top/place.tcl flow/top/spares.tcl flow/top/scan_chains.tcl $(Q256_FLOW) \
    $(Q256_SDC) $(Q256_VIEWS) tools/hooks/place_report.tcl tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp,$(Q256_TILE_HASH))

$(Q256)/place.odb $(Q256)/place.def &: $(Q256)/place.stamp
	$(call layout,flow/top/place.tcl,$(Q256)/place.log,$(Q256_ENV))

# Clock tree, with the banks' clock pins hung on the register tree, and the repair behind it
$(Q256)/cts.stamp: $(Q256)/place.odb flow/q256/cts.tcl flow/top/clock_procs.tcl $(Q256_TIMING) \
    tools/hooks/cts_skew.tcl FORCE
	$(call stamp,$(Q256_TILE_HASH))

$(Q256)/cts.odb: $(Q256)/cts.stamp
	$(call layout,flow/q256/cts.tcl,$(Q256)/cts.log,$(Q256_ENV))

# Global route, the spine's tracks and the repair on the routes
$(Q256)/grt.stamp: $(Q256)/cts.odb flow/top/global_route.tcl flow/top/hold_trim.tcl flow/top/spine_tracks.tcl \
    flow/top/clock_procs.tcl $(Q256_TIMING) FORCE
	$(call stamp,$(Q256_TILE_HASH))

$(Q256)/grt.odb: $(Q256)/grt.stamp
	$(call layout,flow/top/global_route.tcl,$(Q256)/grt.log,$(Q256_ENV))

$(Q256)/route.stamp: $(Q256)/grt.odb flow/top/detail_route.tcl $(Q256_TIMING) FORCE
	$(call stamp,$(Q256_TILE_HASH))

$(Q256)/route.odb: $(Q256)/route.stamp
	$(call layout,flow/top/detail_route.tcl,$(Q256)/route.log,$(Q256_ENV))

# Threshold swaps on the routed database, for the ends that only the extracted routes leave short
$(Q256)/eco.stamp: $(Q256)/route.odb flow/q256/eco.tcl $(Q256_TIMING) FORCE
	$(call stamp,$(Q256_TILE_HASH))

$(Q256)/eco.odb: $(Q256)/eco.stamp
	$(call layout,flow/q256/eco.tcl,$(Q256)/eco.log,$(Q256_ENV))

# Fill, checks and the final database, from the ECO's database
$(Q256)/final.stamp: $(Q256)/eco.odb flow/q256/final.tcl $(Q256_TIMING) FORCE
	$(call stamp,$(Q256_TILE_HASH))

$(Q256)/final.odb $(Q256)/final.def &: $(Q256)/final.stamp
	$(call layout,flow/q256/final.tcl,$(Q256)/final.log,$(Q256_ENV))

# GDS: the kit's cells into the routed DEF, then the grade's routed tile into its eight places.
# The kit ships no layout of the banks, so they stay black boxes, as the register file did.
Q256_LEF := $(KIT_LEF) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(G125_TILE_VIEWS)/tseq_tile.lef

$(Q256)/final.gds: $(Q256)/final.def flow/common/stream_gds.py flow/top/merge_gds.py
	$(call stream_top,$@,$(G125_TILE)/final.gds,$(Q256)/gds.log,$(Q256)/final.def,$(Q256_LEF),fakeram7_128x64)

# Layout picture for runs/
runs/tseq_top_q256.png: $(Q256)/final.def flow/top/picture.tcl $(Q256_FLOW)
	QT_QPA_PLATFORM=offscreen $(Q256_ENV) openroad -no_init -no_splash -exit flow/top/picture.tcl \
	  > $(Q256)/picture.log 2>&1 || { tail -20 $(Q256)/picture.log; exit 1; }
	cp $(Q256)/tseq_top.png $@

# Bump sources of the derivative's grid into its layout configuration
bump-sources-q256: $(Q256)/bump_sources.toml
	python3 scripts/check_floorplan.py --write-sources --sources $< --layout signoff/tseq_top_q256.layout.toml

# Sign-off's early checks on the placed top, and its slack and electrical checks on the routed one
early-q256: $(Q256)/place.def $(Q256_SRC)/applied.txt
	signoff run signoff/tseq_top_q256.toml -j $(TOP_THREADS) --out $(Q256)/signoff_early --early $(Q256)/place.def

slack-q256: $(Q256)/final.def $(Q256)/synth.v $(Q256_SRC)/applied.txt
	signoff run signoff/tseq_top_q256.toml --only slack,electrical -j $(TOP_THREADS) --out $(Q256)/signoff_slack

# Floorplan and scan targets of the derivative's placed top, with the grade's tile, and the faults
# that the check must catch on it
Q256_CHECK := python3 scripts/check_floorplan.py --tile-def $(G125_TILE)/place.def \
  --tile-lef $(G125_TILE_VIEWS)/tseq_tile.lef --tile-settings flow/tile/settings.tcl flow/g125/tile.tcl \
  --top-def $(Q256)/place.def --top-settings flow/top/settings.tcl flow/g125/top.tcl flow/spares/top.tcl flow/q256/top.tcl \
  --sources $(Q256)/bump_sources.toml --layout signoff/tseq_top_q256.layout.toml \
  --package $(Q256_SRC)/rtl/common/tseq_pkg.sv --limits signoff/tseq_top_q256.limits.toml

check-floorplan: check-floorplan-q256
check-floorplan-q256: $(Q256)/place.def $(Q256)/bump_sources.toml $(Q256_SRC)/applied.txt
	$(Q256_CHECK)
	$(foreach faults,tests/cases/floorplan_faults_g125.tsv tests/cases/floorplan_faults_spares.tsv \
	  tests/cases/floorplan_faults_q256.tsv,$(Q256_CHECK) --faults $(faults) &&) true

# Clock arrival at the top's, the ports', the banks' and the tiles' registers, one session a corner
$(Q256)/reports/%_clock_balance_SS.txt $(Q256)/reports/%_clock_balance_FF.txt: $(Q256)/%.odb \
    flow/q256/clock_report.tcl flow/top/clock_procs.tcl tools/hooks/estimates.tcl $(Q256_FLOW)
	$(call layout,flow/q256/clock_report.tcl,$(Q256)/clock_report_$*_SS.log,$(Q256_ENV) CLOCK_STAGE=$* FLOW_CORNER=SS)
	$(call layout,flow/q256/clock_report.tcl,$(Q256)/clock_report_$*_FF.log,$(Q256_ENV) CLOCK_STAGE=$* FLOW_CORNER=FF)
