# Top level: synthesis, floorplan, power grid, placement and the early sign-off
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

# The top shares the machine with the tile's runs
TOP_THREADS := 4
$(TOP)/%: THREADS := $(TOP_THREADS)

.PHONY: synth-top floorplan-top grid-top place-top early-top bump-sources-top check-floorplan clean-top

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.def
grid-top: $(TOP)/grid.def
place-top: $(TOP)/place.def

# Synthesis, with tiles and SRAM as boxes and the composer stages kept whole for their regions
$(TOP)/synth.stamp: $(TOP_RTL) constraints/tseq_top_func.sdc constraints/tseq_top_common.sdc $(TOP_MACRO_LIBS) flow/top/top.mk \
    tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_EFFORT))

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,tseq_top,$(TOP_RTL),constraints/tseq_top_func.sdc,$@,$(TOP)/synth,$(TOP_MACRO_LIBS),tseq_tile fakeregfile_128x64,tseq_compose_stage tseq_reset_sync)

# Floorplan: outline, tiles, SRAM, regions, pins and taps
$(TOP)/floorplan.stamp: $(TOP)/synth.v flow/top/floorplan.tcl flow/top/macros.tcl flow/top/regions.tcl \
    flow/top/pins.tcl $(TOP_FLOW) $(TOP_VIEWS) tools/tools.mk FORCE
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
$(TOP)/place.stamp: $(TOP)/grid.odb flow/top/place.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS) \
    tools/hooks/place_report.tcl tools/tools.mk FORCE
	$(call stamp)

$(TOP)/place.odb $(TOP)/place.def &: $(TOP)/place.stamp
	$(call layout,flow/top/place.tcl,$(TOP)/place.log,TILE_VIEWS=$(TILE_VIEWS))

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

CI_TARGETS += ci-top
.PHONY: ci-top
ci-top: place-top check-floorplan
	signoff run signoff/tseq_top.toml --only lock,design,bench
	signoff run signoff/tseq_top.toml -j $(TOP_THREADS) --out $(TOP)/signoff_early --early $(TOP)/place.def
