# Base of the 1.25 GHz top with spare cells, for metal-only changes
# Included by the Makefile after the grade's rules. The base is release 1.2's top from the grade's
# sources, netlist and constraints, with the grade's tile, laid out again by the same stages with
# spare cells added after the first global placement. Release 1.2's folders stay as make builds them.

SPARES := build/tseq_top_spares
SPARES_ENV := FLOW_SETTINGS=flow/spares/top.tcl TILE_VIEWS=$(G125_TILE_VIEWS) $(TOP_HOOKS)
SPARES_FLOW := $(G125_TOP_FLOW) flow/spares/top.tcl
$(SPARES)/%: private THREADS := $(TOP_THREADS)

.PHONY: floorplan-spares place-spares cts-spares grt-spares route-spares gds-spares picture-spares

floorplan-spares: $(SPARES)/floorplan.def
place-spares: $(SPARES)/place.def
cts-spares: $(SPARES)/cts.odb
grt-spares: $(SPARES)/grt.odb
route-spares: $(SPARES)/final.def $(SPARES)/reports/final_clock_balance_SS.txt
gds-spares: $(SPARES)/final.gds
picture-spares: runs/tseq_top_spares.png

# Release 1.2's netlist and its synthesis reports, which the equivalence check reads as hints
$(SPARES)/synth.v: $(G125_TOP)/synth.v
	rm -rf $(SPARES)/synth
	mkdir -p $(SPARES)
	cp -r $(G125_TOP)/synth $(SPARES)/synth
	cp $< $@

$(SPARES)/floorplan.stamp: $(SPARES)/synth.v flow/top/floorplan.tcl flow/top/macros.tcl flow/top/regions.tcl \
    flow/top/pins.tcl flow/common/scan_swap.tcl $(SPARES_FLOW) $(G125_TOP_VIEWS) tools/tools.mk FORCE
	$(call stamp)

$(SPARES)/floorplan.odb $(SPARES)/floorplan.def &: $(SPARES)/floorplan.stamp
	$(call layout,flow/top/floorplan.tcl,$(SPARES)/floorplan.log,$(SPARES_ENV))

$(SPARES)/grid.stamp: $(SPARES)/floorplan.odb flow/top/grid.tcl flow/top/bumps.tcl $(SPARES_FLOW) $(G125_TOP_VIEWS) \
    tools/tools.mk FORCE
	$(call stamp)

$(SPARES)/grid.odb $(SPARES)/grid.def $(SPARES)/bump_sources.toml &: $(SPARES)/grid.stamp
	$(call layout,flow/top/grid.tcl,$(SPARES)/grid.log,$(SPARES_ENV))

$(SPARES)/place.stamp: $(SPARES)/grid.odb flow/top/place.tcl flow/top/spares.tcl flow/top/scan_chains.tcl $(SPARES_FLOW) \
    $(G125_TOP_SDC) $(G125_TOP_VIEWS) tools/hooks/place_report.tcl tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(SPARES)/place.odb $(SPARES)/place.def &: $(SPARES)/place.stamp
	$(call layout,flow/top/place.tcl,$(SPARES)/place.log,$(SPARES_ENV))

$(SPARES)/cts.stamp: $(SPARES)/place.odb flow/top/cts.tcl flow/top/clock_procs.tcl flow/top/corner_views.tcl \
    flow/common/read_corners.tcl flow/common/stage_reports.tcl $(SPARES_FLOW) $(G125_TOP_SDC) $(G125_TOP_CORNER_VIEWS) \
    tools/hooks/cts_skew.tcl tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(SPARES)/cts.odb: $(SPARES)/cts.stamp
	$(call layout,flow/top/cts.tcl,$(SPARES)/cts.log,$(SPARES_ENV))

$(SPARES)/grt.stamp: $(SPARES)/cts.odb flow/top/global_route.tcl flow/top/hold_trim.tcl flow/top/spine_tracks.tcl \
    flow/top/clock_procs.tcl flow/top/corner_views.tcl flow/common/read_corners.tcl flow/common/stage_reports.tcl \
    $(SPARES_FLOW) $(G125_TOP_SDC) $(G125_TOP_CORNER_VIEWS) tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(SPARES)/grt.odb: $(SPARES)/grt.stamp
	$(call layout,flow/top/global_route.tcl,$(SPARES)/grt.log,$(SPARES_ENV))

$(SPARES)/route.stamp: $(SPARES)/grt.odb flow/top/detail_route.tcl flow/top/corner_views.tcl flow/common/read_corners.tcl \
    $(SPARES_FLOW) $(G125_TOP_SDC) $(G125_TOP_CORNER_VIEWS) tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(SPARES)/route.odb: $(SPARES)/route.stamp
	$(call layout,flow/top/detail_route.tcl,$(SPARES)/route.log,$(SPARES_ENV))

$(SPARES)/final.stamp: $(SPARES)/route.odb flow/top/final.tcl flow/top/corner_views.tcl flow/common/read_corners.tcl \
    flow/common/stage_reports.tcl $(SPARES_FLOW) $(G125_TOP_SDC) $(G125_TOP_CORNER_VIEWS) tools/hooks/estimates.tcl \
    tools/tools.mk FORCE
	$(call stamp)

$(SPARES)/final.odb $(SPARES)/final.def &: $(SPARES)/final.stamp
	$(call layout,flow/top/final.tcl,$(SPARES)/final.log,$(SPARES_ENV))

$(SPARES)/final.gds: $(SPARES)/final.def $(G125_TILE)/final.gds $(G125_TILE_VIEWS)/tseq_tile.lef \
    flow/common/stream_gds.py flow/top/merge_gds.py
	$(call stream_top,$@,$(G125_TILE)/final.gds,$(SPARES)/gds.log,$(SPARES)/final.def,$(G125_TOP_LEF))

# Clock arrival at the top's, the tiles' and the port registers, one session a corner
$(SPARES)/reports/%_clock_balance_SS.txt $(SPARES)/reports/%_clock_balance_FF.txt: $(SPARES)/%.odb \
    flow/top/clock_report.tcl flow/top/clock_procs.tcl tools/hooks/estimates.tcl $(SPARES_FLOW)
	$(call layout,flow/top/clock_report.tcl,$(SPARES)/clock_report_$*_SS.log,$(SPARES_ENV) CLOCK_STAGE=$* FLOW_CORNER=SS)
	$(call layout,flow/top/clock_report.tcl,$(SPARES)/clock_report_$*_FF.log,$(SPARES_ENV) CLOCK_STAGE=$* FLOW_CORNER=FF)

# Layout picture for runs/, the spare clusters marked
runs/tseq_top_spares.png: $(SPARES)/final.def scripts/spare_picture.py scripts/eco_picture.py
	python3 scripts/spare_picture.py --layout $(SPARES)/final.def --lef $(filter-out %tech_1x_201209.lef,$(G125_TOP_LEF)) \
	  --run '$(RUN_NAME)' -o $@

# Whole sign-off of the base, once the grade's tile has passed its own
.PHONY: signoff-spares early-spares
$(SPARES)/signoff.stamp: $(SPARES)/synth.v $(SPARES)/final.def $(SPARES)/final.gds $(G125_TILE_VIEWS)/tseq_tile_TT.lib \
    $(G125_TOP_CORNER_VIEWS) $(G125_TILE)/signoff.verdict $(G125_SRC)/applied.txt $(SIGNOFF_SOURCES) \
    $(wildcard constraints/g125/*.sdc) FORCE
	$(call stamp,$(SIGNOFF_FLAGS))

$(SPARES)/signoff.verdict: $(SPARES)/signoff.stamp $(G125_TILE)/signoff.verdict
	$(call signoff_run,signoff/tseq_top_spares.toml,$(TOP_THREADS),$(SPARES)/signoff)

signoff-spares: $(SPARES)/signoff.verdict

early-spares: $(SPARES)/place.def $(G125_SRC)/applied.txt $(G125_TILE_VIEWS)/tseq_tile_TT.lib
	signoff run signoff/tseq_top_spares.toml -j $(TOP_THREADS) --out $(SPARES)/signoff_early --early $(SPARES)/place.def

include flow/eco2/eco2.mk
