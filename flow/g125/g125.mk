# Speed grade 2: both levels at 1.25 GHz (800 ps), from release 1.1's RTL
# Included by the Makefile after release 1.1's rules. The grade's stages run the same flow scripts
# as the 1.1 GHz grade, with flow/g125/tile.tcl and top.tcl sourced after the shared settings, and
# write their own folders, so that release 1.0's and 1.1's folders stay as make builds them.

G125_TILE := build/tseq_tile_g125
G125_TOP := build/tseq_top_g125
G125_SRC := $(G125_TOP)/src
# RTL changes of the grade, applied after the late change 1 patch in this order
G125_PATCHES :=

G125_TILE_RTL := $(addprefix $(G125_SRC)/,$(TILE_RTL))
G125_TOP_RTL := $(addprefix $(G125_SRC)/,$(TOP_RTL) rtl/top/tseq_bist_log.sv)
G125_TILE_SDC := $(sort $(wildcard constraints/g125/tseq_tile_*.sdc))
G125_TOP_SDC := $(sort $(wildcard constraints/g125/tseq_top_*.sdc)) constraints/tseq_top_common.sdc
G125_TILE_ENV := FLOW_SETTINGS=flow/g125/tile.tcl
G125_TILE_FLOW := $(TILE_FLOW) flow/g125/tile.tcl
G125_TILE_VIEWS := $(G125_TILE)/abstract
G125_TOP_MACRO_LIBS := $(G125_TILE_VIEWS)/tseq_tile_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
G125_TOP_VIEWS := $(G125_TILE_VIEWS)/tseq_tile.lef $(G125_TOP_MACRO_LIBS)
G125_TOP_CORNER_VIEWS := $(G125_TOP_VIEWS) $(G125_TILE_VIEWS)/tseq_tile_FF.lib
G125_TOP_ENV := FLOW_SETTINGS=flow/g125/top.tcl TILE_VIEWS=$(G125_TILE_VIEWS) $(TOP_HOOKS)
G125_TOP_FLOW := $(TOP_FLOW) flow/g125/top.tcl
$(G125_TOP)/%: private THREADS := $(TOP_THREADS)

.PHONY: g125-source synth-tile-g125 place-tile-g125 route-tile-g125 abstract-tile-g125 gds-tile-g125 \
  synth-top-g125 place-top-g125 cts-top-g125 grt-top-g125 route-top-g125 gds-top-g125 g125

# Sources: release 1.1's, as the late change 1 patch makes them, and the grade's own patches
$(G125_TOP)/src.stamp: $(ECO1_PATCH) $(G125_PATCHES) $(ECO1_SOURCES) FORCE
	$(call stamp)

$(G125_SRC)/applied.txt: $(G125_TOP)/src.stamp
	rm -rf $(G125_SRC)
	mkdir -p $(G125_SRC)
	cp -r rtl tb model macros $(G125_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(G125_SRC) < $(ECO1_PATCH) > $@
	$(foreach patch,$(G125_PATCHES),patch -p1 --no-backup-if-mismatch -d $(G125_SRC) < $(patch) >> $@ &&) true

g125-source: $(G125_SRC)/applied.txt

# Tile
synth-tile-g125: $(G125_TILE)/synth.v
place-tile-g125: $(G125_TILE)/place.def
route-tile-g125: $(G125_TILE)/final.def
gds-tile-g125: $(G125_TILE)/final.gds
abstract-tile-g125: $(G125_TILE_VIEWS)/tseq_tile.lef $(TILE_CORNERS:%=$(G125_TILE_VIEWS)/tseq_tile_%.lib)

$(G125_TILE)/synth.stamp: $(G125_TOP)/src.stamp $(G125_SRC)/applied.txt constraints/g125/tseq_tile_func.sdc \
    constraints/g125/tseq_tile_ports.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_EFFORT))

$(G125_TILE)/synth.v: $(G125_TILE)/synth.stamp
	$(call synthesize,tseq_tile,$(G125_TILE_RTL),constraints/g125/tseq_tile_func.sdc,$@,$(G125_TILE)/synth,,,)

$(G125_TILE)/floorplan.stamp: $(G125_TILE)/synth.v flow/tile/floorplan.tcl $(G125_TILE_FLOW) $(G125_TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(G125_TILE)/floorplan.odb $(G125_TILE)/floorplan.def &: $(G125_TILE)/floorplan.stamp
	$(call layout,flow/tile/floorplan.tcl,$(G125_TILE)/floorplan.log,$(G125_TILE_ENV))

$(G125_TILE)/place.stamp: $(G125_TILE)/floorplan.odb flow/tile/place.tcl $(G125_TILE_FLOW) $(G125_TILE_SDC) \
    tools/hooks/place_report.tcl tools/tools.mk FORCE
	$(call stamp)

$(G125_TILE)/place.odb $(G125_TILE)/place.def &: $(G125_TILE)/place.stamp
	$(call layout,flow/tile/place.tcl,$(G125_TILE)/place.log,$(G125_TILE_ENV))

$(G125_TILE)/cts.stamp: $(G125_TILE)/place.odb flow/tile/cts.tcl $(G125_TILE_FLOW) $(G125_TILE_SDC) \
    tools/hooks/cts_skew.tcl tools/tools.mk FORCE
	$(call stamp)

$(G125_TILE)/cts.odb: $(G125_TILE)/cts.stamp
	$(call layout,flow/tile/cts.tcl,$(G125_TILE)/cts.log,$(G125_TILE_ENV))

$(G125_TILE)/grt.stamp: $(G125_TILE)/cts.odb flow/tile/global_route.tcl $(G125_TILE_FLOW) $(G125_TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(G125_TILE)/grt.odb: $(G125_TILE)/grt.stamp
	$(call layout,flow/tile/global_route.tcl,$(G125_TILE)/grt.log,$(G125_TILE_ENV))

$(G125_TILE)/route.stamp: $(G125_TILE)/grt.odb flow/tile/detail_route.tcl $(G125_TILE_FLOW) $(G125_TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(G125_TILE)/route.odb: $(G125_TILE)/route.stamp
	$(call layout,flow/tile/detail_route.tcl,$(G125_TILE)/route.log,$(G125_TILE_ENV))

$(G125_TILE)/final.stamp: $(G125_TILE)/route.odb flow/tile/final.tcl $(G125_TILE_FLOW) $(G125_TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(G125_TILE)/final.odb $(G125_TILE)/final.def &: $(G125_TILE)/final.stamp
	$(call layout,flow/tile/final.tcl,$(G125_TILE)/final.log,$(G125_TILE_ENV))

$(G125_TILE)/final.gds: $(G125_TILE)/final.def flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(G125_TILE)/final.def --top tseq_tile \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEF) --gds $(KIT_GDS) --out $@ > $(G125_TILE)/gds.log 2>&1 \
	  || { tail -20 $(G125_TILE)/gds.log; exit 1; }

$(G125_TILE)/tseq_tile.png: $(G125_TILE)/final.def flow/tile/picture.tcl flow/g125/tile.tcl
	QT_QPA_PLATFORM=offscreen $(G125_TILE_ENV) openroad -no_init -no_splash -exit flow/tile/picture.tcl \
	  > $(G125_TILE)/picture.log 2>&1 || { tail -20 $(G125_TILE)/picture.log; exit 1; }

$(G125_TILE)/abstract.stamp: $(G125_TILE)/final.odb flow/tile/abstract.tcl $(G125_TILE_FLOW) $(G125_TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(G125_TILE_VIEWS)/tseq_tile.lef $(G125_TILE_VIEWS)/tseq_tile_SS.lib &: $(G125_TILE)/abstract.stamp
	$(call layout,flow/tile/abstract.tcl,$(G125_TILE)/abstract_SS.log,$(G125_TILE_ENV) FLOW_CORNER=SS)

$(G125_TILE_VIEWS)/tseq_tile_%.lib: $(G125_TILE)/abstract.stamp
	$(call layout,flow/tile/abstract.tcl,$(G125_TILE)/abstract_$*.log,$(G125_TILE_ENV) FLOW_CORNER=$*)

# Top
synth-top-g125: $(G125_TOP)/synth.v
place-top-g125: $(G125_TOP)/place.def
cts-top-g125: $(G125_TOP)/cts.odb
grt-top-g125: $(G125_TOP)/grt.odb
route-top-g125: $(G125_TOP)/final.def $(G125_TOP)/reports/final_clock_balance_SS.txt
gds-top-g125: $(G125_TOP)/final.gds

$(G125_TOP)/synth.stamp: $(G125_TOP)/src.stamp $(G125_SRC)/applied.txt $(G125_TOP_SDC) $(G125_TOP_MACRO_LIBS) \
    tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_EFFORT))

$(G125_TOP)/synth.v: $(G125_TOP)/synth.stamp
	$(call synthesize,tseq_top,$(G125_TOP_RTL),constraints/g125/tseq_top_func.sdc,$@,$(G125_TOP)/synth,$(G125_TOP_MACRO_LIBS),tseq_tile fakeregfile_128x64,tseq_compose_stage tseq_reset_sync)

$(G125_TOP)/floorplan.stamp: $(G125_TOP)/synth.v flow/top/floorplan.tcl flow/top/macros.tcl flow/top/regions.tcl \
    flow/top/pins.tcl flow/common/scan_swap.tcl $(G125_TOP_FLOW) $(G125_TOP_VIEWS) tools/tools.mk FORCE
	$(call stamp)

$(G125_TOP)/floorplan.odb $(G125_TOP)/floorplan.def &: $(G125_TOP)/floorplan.stamp
	$(call layout,flow/top/floorplan.tcl,$(G125_TOP)/floorplan.log,$(G125_TOP_ENV))

$(G125_TOP)/grid.stamp: $(G125_TOP)/floorplan.odb flow/top/grid.tcl flow/top/bumps.tcl $(G125_TOP_FLOW) $(G125_TOP_VIEWS) \
    tools/tools.mk FORCE
	$(call stamp)

$(G125_TOP)/grid.odb $(G125_TOP)/grid.def $(G125_TOP)/bump_sources.toml &: $(G125_TOP)/grid.stamp
	$(call layout,flow/top/grid.tcl,$(G125_TOP)/grid.log,$(G125_TOP_ENV))

$(G125_TOP)/place.stamp: $(G125_TOP)/grid.odb flow/top/place.tcl flow/top/scan_chains.tcl $(G125_TOP_FLOW) $(G125_TOP_SDC) \
    $(G125_TOP_VIEWS) tools/hooks/place_report.tcl tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(G125_TOP)/place.odb $(G125_TOP)/place.def &: $(G125_TOP)/place.stamp
	$(call layout,flow/top/place.tcl,$(G125_TOP)/place.log,$(G125_TOP_ENV))

$(G125_TOP)/cts.stamp: $(G125_TOP)/place.odb flow/top/cts.tcl flow/top/clock_procs.tcl flow/top/corner_views.tcl \
    flow/common/read_corners.tcl flow/common/stage_reports.tcl $(G125_TOP_FLOW) $(G125_TOP_SDC) $(G125_TOP_CORNER_VIEWS) \
    tools/hooks/cts_skew.tcl tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(G125_TOP)/cts.odb: $(G125_TOP)/cts.stamp
	$(call layout,flow/top/cts.tcl,$(G125_TOP)/cts.log,$(G125_TOP_ENV))

$(G125_TOP)/grt.stamp: $(G125_TOP)/cts.odb flow/top/global_route.tcl flow/top/hold_trim.tcl flow/top/spine_tracks.tcl \
    flow/top/clock_procs.tcl flow/top/corner_views.tcl flow/common/read_corners.tcl flow/common/stage_reports.tcl \
    $(G125_TOP_FLOW) $(G125_TOP_SDC) $(G125_TOP_CORNER_VIEWS) tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(G125_TOP)/grt.odb: $(G125_TOP)/grt.stamp
	$(call layout,flow/top/global_route.tcl,$(G125_TOP)/grt.log,$(G125_TOP_ENV))

$(G125_TOP)/route.stamp: $(G125_TOP)/grt.odb flow/top/detail_route.tcl flow/top/corner_views.tcl flow/common/read_corners.tcl \
    $(G125_TOP_FLOW) $(G125_TOP_SDC) $(G125_TOP_CORNER_VIEWS) tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(G125_TOP)/route.odb: $(G125_TOP)/route.stamp
	$(call layout,flow/top/detail_route.tcl,$(G125_TOP)/route.log,$(G125_TOP_ENV))

$(G125_TOP)/final.stamp: $(G125_TOP)/route.odb flow/top/final.tcl flow/top/corner_views.tcl flow/common/read_corners.tcl \
    flow/common/stage_reports.tcl $(G125_TOP_FLOW) $(G125_TOP_SDC) $(G125_TOP_CORNER_VIEWS) tools/hooks/estimates.tcl \
    tools/tools.mk FORCE
	$(call stamp)

$(G125_TOP)/final.odb $(G125_TOP)/final.def &: $(G125_TOP)/final.stamp
	$(call layout,flow/top/final.tcl,$(G125_TOP)/final.log,$(G125_TOP_ENV))

# GDS: the kit's cells into the routed DEF, then the grade's routed tile into its eight places
G125_TOP_LEF := $(KIT_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(G125_TILE_VIEWS)/tseq_tile.lef

$(G125_TOP)/final.gds: $(G125_TOP)/final.def $(G125_TILE)/final.gds $(G125_TILE_VIEWS)/tseq_tile.lef \
    flow/common/stream_gds.py flow/top/merge_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(G125_TOP)/final.def --top tseq_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(G125_TOP_LEF) --gds $(KIT_GDS) \
	  --allow-empty '^(tseq_tile|fakeregfile_128x64)$$' --out $@.cells > $(G125_TOP)/gds.log 2>&1 \
	  || { tail -20 $(G125_TOP)/gds.log; exit 1; }
	$(PYTHON_EXE) flow/top/merge_gds.py --top-gds $@.cells --block tseq_tile=$(G125_TILE)/final.gds \
	  --black-box '^fakeregfile_128x64$$' --out $@ >> $(G125_TOP)/gds.log 2>&1 || { tail -20 $(G125_TOP)/gds.log; exit 1; }
	rm -f $@.cells

$(G125_TOP)/tseq_top.png: $(G125_TOP)/final.def flow/top/picture.tcl flow/g125/top.tcl
	QT_QPA_PLATFORM=offscreen $(G125_TOP_ENV) openroad -no_init -no_splash -exit flow/top/picture.tcl \
	  > $(G125_TOP)/picture.log 2>&1 || { tail -20 $(G125_TOP)/picture.log; exit 1; }

# Clock arrival at the top's, the tiles' and the port registers, one session a corner
$(G125_TOP)/reports/%_clock_balance_SS.txt $(G125_TOP)/reports/%_clock_balance_FF.txt: $(G125_TOP)/%.odb \
    flow/top/clock_report.tcl flow/top/clock_procs.tcl tools/hooks/estimates.tcl flow/g125/top.tcl
	$(call layout,flow/top/clock_report.tcl,$(G125_TOP)/clock_report_$*_SS.log,$(G125_TOP_ENV) CLOCK_STAGE=$* FLOW_CORNER=SS)
	$(call layout,flow/top/clock_report.tcl,$(G125_TOP)/clock_report_$*_FF.log,$(G125_TOP_ENV) CLOCK_STAGE=$* FLOW_CORNER=FF)

g125: $(G125_TILE)/final.gds abstract-tile-g125 $(G125_TOP)/final.gds

.PHONY: picture-tile-g125 picture-top-g125
picture-tile-g125: $(G125_TILE)/tseq_tile.png
picture-top-g125: $(G125_TOP)/tseq_top.png

# Bump sources of the grade's grid into its layout configuration
.PHONY: bump-sources-top-g125
bump-sources-top-g125: $(G125_TOP)/bump_sources.toml
	python3 scripts/check_floorplan.py --write-sources --sources $< --layout signoff/tseq_top_g125.layout.toml

# Whole sign-off of the grade's tile, then of its top, whose levels check reads the tile's report
.PHONY: signoff-tile-g125 signoff-top-g125 early-tile-g125 early-top-g125
$(G125_TILE)/signoff.stamp: $(G125_TILE)/synth.v $(G125_TILE)/final.def $(G125_TILE)/final.gds $(G125_SRC)/applied.txt \
    $(SIGNOFF_SOURCES) $(wildcard constraints/g125/*.sdc) FORCE
	$(call stamp,$(SIGNOFF_FLAGS))

$(G125_TILE)/signoff.verdict: $(G125_TILE)/signoff.stamp
	$(call signoff_run,signoff/tseq_tile_g125.toml,$(THREADS),$(G125_TILE)/signoff)

$(G125_TOP)/signoff.stamp: $(G125_TOP)/synth.v $(G125_TOP)/final.def $(G125_TOP)/final.gds $(G125_TILE_VIEWS)/tseq_tile_TT.lib \
    $(G125_TOP_CORNER_VIEWS) $(G125_TILE)/signoff.verdict $(G125_SRC)/applied.txt $(SIGNOFF_SOURCES) \
    $(wildcard constraints/g125/*.sdc) FORCE
	$(call stamp,$(SIGNOFF_FLAGS))

$(G125_TOP)/signoff.verdict: $(G125_TOP)/signoff.stamp $(G125_TILE)/signoff.verdict
	$(call signoff_run,signoff/tseq_top_g125.toml,$(TOP_THREADS),$(G125_TOP)/signoff)

signoff-tile-g125: $(G125_TILE)/signoff.verdict
signoff-top-g125: $(G125_TOP)/signoff.verdict

early-tile-g125: $(G125_TILE)/place.def $(G125_SRC)/applied.txt
	signoff run signoff/tseq_tile_g125.toml -j $(THREADS) --out $(G125_TILE)/signoff_early --early $(G125_TILE)/place.def

early-top-g125: $(G125_TOP)/place.def $(G125_SRC)/applied.txt $(G125_TILE_VIEWS)/tseq_tile_TT.lib
	signoff run signoff/tseq_top_g125.toml -j $(TOP_THREADS) --out $(G125_TOP)/signoff_early --early $(G125_TOP)/place.def

# Tile port budgets measured on the grade's routed top, from which the grade's tile constraints take
# their shares
.PHONY: tile-budgets-g125
tile-budgets-g125: $(G125_TOP)/reports/final_tile_budgets_SS.txt
$(G125_TOP)/reports/final_tile_budgets_SS.txt: $(G125_TOP)/final.odb flow/top/tile_budgets.tcl flow/top/clock_procs.tcl flow/g125/top.tcl
	$(call layout,flow/top/tile_budgets.tcl,$(G125_TOP)/tile_budgets_final_SS.log,$(G125_TOP_ENV) CLOCK_STAGE=final FLOW_CORNER=SS)
