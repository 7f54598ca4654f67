# Top level: synthesis through routing, fill and GDS, the picture and the sign-off runs
# Included by the Makefile after the tile, with tools/tools.mk already read.

TOP := build/tseq_top
TOP_RTL := rtl/common/tseq_pkg.sv $(sort $(filter-out rtl/common/tseq_pkg.sv,$(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv)) rtl/tile/tseq_tile.sv macros/fakeregfile_128x64.sv
TOP_SDC := $(sort $(wildcard constraints/tseq_top_*.sdc))
TOP_FLOW := flow/top/settings.tcl flow/top/views.tcl flow/common/read_views.tcl

# Tile views from the tile's abstract; a trial may point this elsewhere
TILE_VIEWS ?= $(TILE)/abstract
TOP_MACRO_LIBS := $(TILE_VIEWS)/tseq_tile_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
TOP_VIEWS := $(TILE_VIEWS)/tseq_tile.lef $(TOP_MACRO_LIBS)

# Wire estimates of the top's stages from the placement on
TOP_HOOKS := ESTIMATE_HOOK=tools/hooks/estimates.tcl

# The tile is done, so the top takes eight threads
TOP_THREADS := 8
$(TOP)/%: private THREADS := $(TOP_THREADS)

.PHONY: synth-top floorplan-top grid-top place-top cts-top grt-top route-top gds-top picture-top early-top bump-sources-top check-floorplan clean-top

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.def
grid-top: $(TOP)/grid.def
place-top: $(TOP)/place.def
cts-top: $(TOP)/cts.odb $(TOP)/reports/cts_clock_balance_SS.txt
grt-top: $(TOP)/grt.odb
route-top: $(TOP)/final.def $(TOP)/reports/final_clock_balance_SS.txt
gds-top: $(TOP)/final.gds
picture-top: $(TOP)/tseq_top.png

# Synthesis, with tiles and SRAM as boxes and the composer stages kept whole for their regions
$(TOP)/synth.stamp: $(TOP_RTL) constraints/tseq_top_func.sdc constraints/tseq_top_common.sdc $(TOP_MACRO_LIBS) flow/top/top.mk \
    tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_EFFORT))

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,tseq_top,$(TOP_RTL),constraints/tseq_top_func.sdc,$@,$(TOP)/synth,$(TOP_MACRO_LIBS),tseq_tile fakeregfile_128x64,tseq_compose_stage tseq_reset_sync)

# Floorplan: outline, tiles, SRAM, regions, pins and taps
$(TOP)/floorplan.stamp: $(TOP)/synth.v flow/top/floorplan.tcl flow/top/macros.tcl flow/top/regions.tcl \
    flow/top/pins.tcl flow/common/scan_swap.tcl $(TOP_FLOW) $(TOP_VIEWS) tools/tools.mk FORCE
	$(call stamp)

$(TOP)/floorplan.odb $(TOP)/floorplan.def &: $(TOP)/floorplan.stamp
	$(call layout,flow/top/floorplan.tcl,$(TOP)/floorplan.log,TILE_VIEWS=$(TILE_VIEWS))

# Power grid and the bump sources
$(TOP)/grid.stamp: $(TOP)/floorplan.odb flow/top/grid.tcl flow/top/bumps.tcl $(TOP_FLOW) $(TOP_VIEWS) \
    tools/tools.mk FORCE
	$(call stamp)

$(TOP)/grid.odb $(TOP)/grid.def $(TOP)/bump_sources.toml &: $(TOP)/grid.stamp
	$(call layout,flow/top/grid.tcl,$(TOP)/grid.log,TILE_VIEWS=$(TILE_VIEWS))

# Placement of the top's own cells
$(TOP)/place.stamp: $(TOP)/grid.odb flow/top/place.tcl flow/top/scan_chains.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS) \
    tools/hooks/place_report.tcl tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(TOP)/place.odb $(TOP)/place.def &: $(TOP)/place.stamp
	$(call layout,flow/top/place.tcl,$(TOP)/place.log,TILE_VIEWS=$(TILE_VIEWS) $(TOP_HOOKS))

# Clock tree and its repair, at the slow and fast corners together
TOP_CORNER_VIEWS := $(TOP_VIEWS) $(TILE_VIEWS)/tseq_tile_FF.lib

$(TOP)/cts.stamp: $(TOP)/place.odb flow/top/cts.tcl flow/top/clock_procs.tcl flow/top/corner_views.tcl flow/common/read_corners.tcl \
    flow/common/stage_reports.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_CORNER_VIEWS) tools/hooks/cts_skew.tcl tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call layout,flow/top/cts.tcl,$(TOP)/cts.log,TILE_VIEWS=$(TILE_VIEWS) $(TOP_HOOKS))

# Global route, the spine's tracks and the repair on the routes
$(TOP)/grt.stamp: $(TOP)/cts.odb flow/top/global_route.tcl flow/top/hold_trim.tcl flow/top/spine_tracks.tcl flow/top/clock_procs.tcl \
    flow/top/corner_views.tcl \
    flow/common/read_corners.tcl flow/common/stage_reports.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_CORNER_VIEWS) tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(TOP)/grt.odb: $(TOP)/grt.stamp
	$(call layout,flow/top/global_route.tcl,$(TOP)/grt.log,TILE_VIEWS=$(TILE_VIEWS) $(TOP_HOOKS))

$(TOP)/route.stamp: $(TOP)/grt.odb flow/top/detail_route.tcl flow/top/corner_views.tcl flow/common/read_corners.tcl \
    $(TOP_FLOW) $(TOP_SDC) $(TOP_CORNER_VIEWS) tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call layout,flow/top/detail_route.tcl,$(TOP)/route.log,TILE_VIEWS=$(TILE_VIEWS) $(TOP_HOOKS))

# Fill, checks and the final database
$(TOP)/final.stamp: $(TOP)/route.odb flow/top/final.tcl flow/top/corner_views.tcl flow/common/read_corners.tcl \
    flow/common/stage_reports.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_CORNER_VIEWS) tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(TOP)/final.odb $(TOP)/final.def &: $(TOP)/final.stamp
	$(call layout,flow/top/final.tcl,$(TOP)/final.log,TILE_VIEWS=$(TILE_VIEWS) $(TOP_HOOKS))

# GDS: the kit's cells merged into the routed DEF, then the routed tile into its eight places.
# The SRAM has no layout in the kit and stays a black box.
TOP_LEF := $(KIT_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/tseq_tile.lef

# $(call stream_top,gds,tile gds,log[,routed DEF and LEF, release 1.0's by default[,SRAM macro, the register file by default]])
stream_top = $(PYTHON_EXE) flow/common/stream_gds.py --def $(or $(4),$(TOP)/final.def) --top tseq_top \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(or $(5),$(TOP_LEF)) --gds $(KIT_GDS) \
  --allow-empty '^(tseq_tile|$(or $(6),fakeregfile_128x64))$$' --out $(1).cells > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
  $(PYTHON_EXE) flow/top/merge_gds.py --top-gds $(1).cells --block tseq_tile=$(2) \
  --black-box '^$(or $(6),fakeregfile_128x64)$$' --out $(1) >> $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
  rm -f $(1).cells

$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds flow/common/stream_gds.py flow/top/merge_gds.py
	$(call stream_top,$@,$(TILE)/final.gds,$(TOP)/gds.log)

$(TOP)/tseq_top.png: $(TOP)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TILE_VIEWS=$(TILE_VIEWS) openroad -no_init -no_splash -exit flow/top/picture.tcl \
	  > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; exit 1; }

# Clock arrival at the top's, the tiles' and the port registers, one session a corner
$(TOP)/reports/%_clock_balance_SS.txt $(TOP)/reports/%_clock_balance_FF.txt: $(TOP)/%.odb flow/top/clock_report.tcl flow/top/clock_procs.tcl tools/hooks/estimates.tcl
	$(call layout,flow/top/clock_report.tcl,$(TOP)/clock_report_$*_SS.log,TILE_VIEWS=$(TILE_VIEWS) $(TOP_HOOKS) CLOCK_STAGE=$* FLOW_CORNER=SS)
	$(call layout,flow/top/clock_report.tcl,$(TOP)/clock_report_$*_FF.log,TILE_VIEWS=$(TILE_VIEWS) $(TOP_HOOKS) CLOCK_STAGE=$* FLOW_CORNER=FF)

# The layout configuration keeps the bump sources of the last grid, between its two markers
bump-sources-top: $(TOP)/bump_sources.toml
	python3 scripts/check_floorplan.py --write-sources --sources $< --layout signoff/tseq_top.layout.toml

# Floorplan and scan targets of both levels, and the faults that the check must catch
check-floorplan: $(TILE)/place.def $(TILE_VIEWS)/tseq_tile.lef $(TOP)/place.def $(TOP)/bump_sources.toml
	python3 scripts/check_floorplan.py --tile-lef $(TILE_VIEWS)/tseq_tile.lef
	python3 scripts/check_floorplan.py --tile-lef $(TILE_VIEWS)/tseq_tile.lef --faults tests/cases/floorplan_faults.tsv

early-top: $(TOP)/place.def
	signoff run signoff/tseq_top.toml -j $(TOP_THREADS) --out $(TOP)/signoff_early --early $(TOP)/place.def

clean-top:
	rm -rf $(TOP)

# Whole sign-off of the routed top, which starts only once the tile's whole run has passed, since its
# levels check reads that report. Sign-off reads the tile's typical view too, which the flow itself
# never asks for.
.PHONY: signoff-top
$(TOP)/signoff.stamp: $(TOP)/synth.v $(TOP)/final.def $(TOP)/final.gds $(TOP)/tseq_top.png $(TILE_VIEWS)/tseq_tile_TT.lib \
    $(TOP_CORNER_VIEWS) $(TILE)/signoff.verdict $(SIGNOFF_SOURCES) FORCE
	$(call stamp,$(SIGNOFF_FLAGS))

$(TOP)/signoff.verdict: $(TOP)/signoff.stamp $(TILE)/signoff.verdict
	$(call signoff_run,signoff/tseq_top.toml,$(TOP_THREADS),$(TOP)/signoff)

signoff-top: $(TOP)/signoff.verdict

# Release 1.0's top is built for the release GDS check and the ECO, and the floorplan check covers
# it, in make signoff since release 1.3
.PHONY: ci-top
ci-top: route-top check-floorplan $(TILE_VIEWS)/tseq_tile_TT.lib
