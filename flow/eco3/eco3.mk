# Late change 3: the mode of a captured group, by metal alone on release 1.3's routed top
# Included by the Makefile after late change 2's rules. The patch in eco/ changes the RTL and the
# testbench. Make applies it after the earlier patches to a copy of the sources and synthesizes the
# patched top from that copy, as the reference for equivalence. The stages of flow/eco3/ connect
# spare cells left on late change 2's routed top, route the changed nets alone with late change 2's
# route stage and splice them into its DEF, in the ECO's own folder. Late change 2's folder stays
# as make built it.

ECO3 := build/tseq_top_eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCH := eco/capture_mode.patch
ECO3_PATCHES := $(ECO1_PATCH) $(ECO2_PATCH) $(CLOSURE_PATCH) $(ECO3_PATCH)
ECO3_TOP_RTL := $(addprefix $(ECO3_SRC)/,$(TOP_RTL) rtl/top/tseq_bist_log.sv)
ECO3_ENV := FLOW_SETTINGS=flow/eco3/settings.tcl TILE_VIEWS=$(G125_TILE_VIEWS) $(TOP_HOOKS)
ECO3_FLOW := $(SPARES_FLOW) flow/eco3/settings.tcl
$(ECO3)/%: private THREADS := $(TOP_THREADS)

.PHONY: eco3-source eco3-synth eco3-edit eco3-route eco3-final eco3-gds eco3-picture

eco3-source: $(ECO3_SRC)/applied.txt
eco3-synth: $(ECO3)/synth.v
eco3-edit: $(ECO3)/edit.def
eco3-route: $(ECO3)/final.def
eco3-final: $(ECO3)/final.odb
eco3-gds: $(ECO3)/final.gds
eco3-picture: runs/tseq_top_eco3.png

# Patched copy of the sources: late changes 1 and 2, the bench closure, and late change 3
$(ECO3)/src.stamp: $(ECO3_PATCHES) $(ECO1_SOURCES) FORCE
	$(call stamp)

$(ECO3_SRC)/applied.txt: $(ECO3)/src.stamp
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model macros $(ECO3_SRC)/
	: > $@
	$(foreach patch,$(ECO3_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) < $(patch) >> $@ &&) true

# Patched top, synthesized as release 1.2's was, the reference for equivalence
$(ECO3)/synth.stamp: $(ECO3)/src.stamp $(ECO3_SRC)/applied.txt $(G125_TOP_SDC) $(G125_TOP_MACRO_LIBS) \
    tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_EFFORT))

$(ECO3)/synth.v: $(ECO3)/synth.stamp
	$(call synthesize,tseq_top,$(ECO3_TOP_RTL),constraints/g125/tseq_top_func.sdc,$@,$(ECO3)/synth,$(G125_TOP_MACRO_LIBS),tseq_tile fakeregfile_128x64,tseq_compose_stage tseq_reset_sync)

# Edit: spares taken, ties cut, the change's connections, and the changed nets' wires taken off
$(ECO3)/edit.stamp: $(ECO2)/final.odb flow/eco3/edit.tcl $(ECO3_FLOW) $(G125_TOP_VIEWS) tools/tools.mk FORCE
	$(call stamp)

$(ECO3)/edit.odb $(ECO3)/edit.def $(ECO3)/changed_nets.txt $(ECO3)/spares_taken.txt &: $(ECO3)/edit.stamp
	$(call layout,flow/eco3/edit.tcl,$(ECO3)/edit.log,$(ECO3_ENV))

# Route of the changed nets alone, every other net held, and the splice into late change 2's DEF
$(ECO3)/route.stamp: $(ECO3)/edit.def $(ECO3)/changed_nets.txt flow/eco2/route.tcl $(ECO3_FLOW) $(G125_TOP_VIEWS) \
    tools/tools.mk FORCE
	$(call stamp)

$(ECO3)/route.def: $(ECO3)/route.stamp
	$(call layout,flow/eco2/route.tcl,$(ECO3)/route.log,$(ECO3_ENV))

$(ECO3)/final.def: $(ECO3)/route.def $(ECO2)/final.def flow/eco2/splice.py
	python3 flow/eco2/splice.py --edit $(ECO3)/edit.def --routed $(ECO3)/route.def --base $(ECO2)/final.def \
	  --changed $(ECO3)/changed_nets.txt --out $@

# Checks, the database and timing of the spliced layout
$(ECO3)/final.stamp: $(ECO3)/final.def flow/eco2/final.tcl $(ECO3_FLOW) flow/top/corner_views.tcl \
    flow/common/read_corners.tcl flow/common/stage_reports.tcl $(G125_TOP_SDC) $(G125_TOP_CORNER_VIEWS) \
    tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(ECO3)/final.odb: $(ECO3)/final.stamp
	$(call layout,flow/eco2/final.tcl,$(ECO3)/final.log,$(ECO3_ENV))

$(ECO3)/final.gds: $(ECO3)/final.def $(G125_TILE)/final.gds $(G125_TILE_VIEWS)/tseq_tile.lef \
    flow/common/stream_gds.py flow/top/merge_gds.py
	$(call stream_top,$@,$(G125_TILE)/final.gds,$(ECO3)/gds.log,$(ECO3)/final.def,$(G125_TOP_LEF))

# Clock arrival at the top's, the tiles' and the port registers, one session a corner
$(ECO3)/reports/final_clock_balance_SS.txt $(ECO3)/reports/final_clock_balance_FF.txt: $(ECO3)/final.odb \
    flow/top/clock_report.tcl flow/top/clock_procs.tcl tools/hooks/estimates.tcl $(ECO3_FLOW)
	$(call layout,flow/top/clock_report.tcl,$(ECO3)/clock_report_final_SS.log,$(ECO3_ENV) CLOCK_STAGE=final FLOW_CORNER=SS)
	$(call layout,flow/top/clock_report.tcl,$(ECO3)/clock_report_final_FF.log,$(ECO3_ENV) CLOCK_STAGE=final FLOW_CORNER=FF)

# Picture of the ECO's top for runs/, the spares taken marked
runs/tseq_top_eco3.png: $(ECO3)/final.def $(ECO3)/spares_taken.txt $(ECO3)/changed_nets.txt scripts/spare_picture.py scripts/eco_picture.py
	python3 scripts/spare_picture.py --layout $(ECO3)/final.def --lef $(filter-out %tech_1x_201209.lef,$(G125_TOP_LEF)) \
	  --taken $(ECO3)/spares_taken.txt --changed $(ECO3)/changed_nets.txt --run '$(RUN_NAME)' -o $@

# Whole sign-off of the ECO's top, once the grade's tile has passed its own. Its frozen check reads
# late change 2's routed DEF.
.PHONY: signoff-eco3 early-eco3
$(ECO3)/signoff.stamp: $(ECO3)/synth.v $(ECO3)/final.def $(ECO3)/final.gds $(ECO2)/final.def \
    $(G125_TILE_VIEWS)/tseq_tile_TT.lib $(G125_TOP_CORNER_VIEWS) $(G125_TILE)/signoff.verdict $(ECO3)/src.stamp \
    $(SIGNOFF_SOURCES) $(wildcard constraints/g125/*.sdc) FORCE
	$(call stamp,$(SIGNOFF_FLAGS))

$(ECO3)/signoff.verdict: $(ECO3)/signoff.stamp $(G125_TILE)/signoff.verdict
	$(call signoff_run,signoff/tseq_top_eco3.toml,$(TOP_THREADS),$(ECO3)/signoff)

signoff-eco3: $(ECO3)/signoff.verdict

early-eco3: $(ECO3)/final.def $(ECO3_SRC)/applied.txt $(G125_TILE_VIEWS)/tseq_tile_TT.lib
	signoff run signoff/tseq_top_eco3.toml -j $(TOP_THREADS) --out $(ECO3)/signoff_early --early $(ECO3)/final.def

# The edit's changed nets into the ECO's frozen exceptions and its nets_rerouted bound. A frozen
# check on the first list names the nets that it does not count as changed, and the second pass
# leaves those out.
.PHONY: eco3-frozen-list
eco3-frozen-list: $(ECO3)/changed_nets.txt $(ECO3)/final.def $(ECO2)/final.def
	python3 scripts/eco2_frozen.py --changed $< --base $(ECO2)/final.def --layout $(ECO3)/final.def \
	  --config signoff/tseq_top_eco3.toml --target eco3-frozen-list
	-signoff run signoff/tseq_top_eco3.toml -j $(TOP_THREADS) --only frozen --out $(ECO3)/signoff_frozen
	python3 scripts/eco2_frozen.py --changed $< --base $(ECO2)/final.def --layout $(ECO3)/final.def \
	  --config signoff/tseq_top_eco3.toml --target eco3-frozen-list --frozen-report $(ECO3)/signoff_frozen/report.json
