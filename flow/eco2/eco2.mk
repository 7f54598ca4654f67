# Late change 2: the held cross-trigger, by metal alone on the base's routed top
# Included by the Makefile after the base's rules. The patch in eco/ changes the RTL, the model
# and the testbench. Make applies it after the late change 1 patch to a copy of the sources and
# synthesizes the patched top from that copy, as the reference for equivalence. The stages of
# flow/eco2/ connect spare cells of the base's routed top, route the changed nets alone and splice
# them into the base's DEF, in the ECO's own folder. The base's folder stays as make built it.

ECO2 := build/tseq_top_eco2
ECO2_TRIAL := build/tseq_top_eco2_trial
ECO2_SRC := $(ECO2)/src
ECO2_PATCH := eco/trig_hold.patch
# The bench parts of the verification closure that need late change 1 or 2
CLOSURE_PATCH := eco/bench_closure.patch
ECO2_TOP_RTL := $(addprefix $(ECO2_SRC)/,$(TOP_RTL) rtl/top/tseq_bist_log.sv)
ECO2_ENV := FLOW_SETTINGS=flow/eco2/settings.tcl TILE_VIEWS=$(G125_TILE_VIEWS) $(TOP_HOOKS)
ECO2_FLOW := $(SPARES_FLOW) flow/eco2/settings.tcl
$(ECO2)/%: private THREADS := $(TOP_THREADS)
$(ECO2_TRIAL)/%: private THREADS := $(TOP_THREADS)

.PHONY: eco2-source eco2-synth eco2-edit eco2-route eco2-final eco2-gds eco2-trial eco2-picture

eco2-source: $(ECO2_SRC)/applied.txt
eco2-synth: $(ECO2)/synth.v
eco2-edit: $(ECO2)/edit.def
eco2-route: $(ECO2)/final.def
eco2-final: $(ECO2)/final.odb
eco2-gds: $(ECO2)/final.gds
eco2-picture: runs/tseq_top_eco2.png

# Patched copy of the sources: late change 1, then late change 2, then the bench closure
$(ECO2)/src.stamp: $(ECO1_PATCH) $(ECO2_PATCH) $(CLOSURE_PATCH) $(ECO1_SOURCES) FORCE
	$(call stamp)

$(ECO2_SRC)/applied.txt: $(ECO2)/src.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model macros $(ECO2_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO1_PATCH) > $@
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH) >> $@
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $(CLOSURE_PATCH) >> $@

# Patched top, synthesized as release 1.2's was, the reference for equivalence
$(ECO2)/synth.stamp: $(ECO2)/src.stamp $(ECO2_SRC)/applied.txt $(G125_TOP_SDC) $(G125_TOP_MACRO_LIBS) \
    tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_EFFORT))

$(ECO2)/synth.v: $(ECO2)/synth.stamp
	$(call synthesize,tseq_top,$(ECO2_TOP_RTL),constraints/g125/tseq_top_func.sdc,$@,$(ECO2)/synth,$(G125_TOP_MACRO_LIBS),tseq_tile fakeregfile_128x64,tseq_compose_stage tseq_reset_sync)

# Edit: spares taken, ties cut, the change's connections, and the changed nets' wires taken off
$(ECO2)/edit.stamp: $(SPARES)/final.odb flow/eco2/edit.tcl $(ECO2_FLOW) $(G125_TOP_VIEWS) tools/tools.mk FORCE
	$(call stamp)

$(ECO2)/edit.odb $(ECO2)/edit.def $(ECO2)/changed_nets.txt $(ECO2)/spares_taken.txt &: $(ECO2)/edit.stamp
	$(call layout,flow/eco2/edit.tcl,$(ECO2)/edit.log,$(ECO2_ENV))

# Route of the changed nets alone, every other net held, and the splice into the base's DEF
$(ECO2)/route.stamp: $(ECO2)/edit.def $(ECO2)/changed_nets.txt flow/eco2/route.tcl $(ECO2_FLOW) $(G125_TOP_VIEWS) \
    tools/tools.mk FORCE
	$(call stamp)

$(ECO2)/route.def: $(ECO2)/route.stamp
	$(call layout,flow/eco2/route.tcl,$(ECO2)/route.log,$(ECO2_ENV))

$(ECO2)/final.def: $(ECO2)/route.def $(SPARES)/final.def flow/eco2/splice.py
	python3 flow/eco2/splice.py --edit $(ECO2)/edit.def --routed $(ECO2)/route.def --base $(SPARES)/final.def \
	  --changed $(ECO2)/changed_nets.txt --out $@

# Checks, the database and timing of the spliced layout
$(ECO2)/final.stamp: $(ECO2)/final.def flow/eco2/final.tcl $(ECO2_FLOW) flow/top/corner_views.tcl \
    flow/common/read_corners.tcl flow/common/stage_reports.tcl $(G125_TOP_SDC) $(G125_TOP_CORNER_VIEWS) \
    tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(ECO2)/final.odb: $(ECO2)/final.stamp
	$(call layout,flow/eco2/final.tcl,$(ECO2)/final.log,$(ECO2_ENV))

$(ECO2)/final.gds: $(ECO2)/final.def $(G125_TILE)/final.gds $(G125_TILE_VIEWS)/tseq_tile.lef \
    flow/common/stream_gds.py flow/top/merge_gds.py
	$(call stream_top,$@,$(G125_TILE)/final.gds,$(ECO2)/gds.log,$(ECO2)/final.def,$(G125_TOP_LEF))

# Clock arrival at the top's, the tiles' and the port registers, one session a corner
$(ECO2)/reports/final_clock_balance_SS.txt $(ECO2)/reports/final_clock_balance_FF.txt: $(ECO2)/final.odb \
    flow/top/clock_report.tcl flow/top/clock_procs.tcl tools/hooks/estimates.tcl $(ECO2_FLOW)
	$(call layout,flow/top/clock_report.tcl,$(ECO2)/clock_report_final_SS.log,$(ECO2_ENV) CLOCK_STAGE=final FLOW_CORNER=SS)
	$(call layout,flow/top/clock_report.tcl,$(ECO2)/clock_report_final_FF.log,$(ECO2_ENV) CLOCK_STAGE=final FLOW_CORNER=FF)

# Trial connection on the base: the same stages with ECO_EDIT=trial, and the frozen check with M1
# held, which settles whether the via landings on the cells' M1 pins count as M1 changes
$(ECO2_TRIAL)/final.def: $(SPARES)/final.odb $(SPARES)/final.def flow/eco2/edit.tcl flow/eco2/route.tcl flow/eco2/splice.py \
    $(ECO2_FLOW) $(G125_TOP_VIEWS)
	$(call layout,flow/eco2/edit.tcl,$(ECO2_TRIAL)/edit.log,$(ECO2_ENV) ECO_EDIT=trial)
	$(call layout,flow/eco2/route.tcl,$(ECO2_TRIAL)/route.log,$(ECO2_ENV) ECO_EDIT=trial)
	python3 flow/eco2/splice.py --edit $(ECO2_TRIAL)/edit.def --routed $(ECO2_TRIAL)/route.def --base $(SPARES)/final.def \
	  --changed $(ECO2_TRIAL)/changed_nets.txt --out $@

eco2-trial: $(ECO2_TRIAL)/final.def
	-signoff run signoff/tseq_top_eco2_trial.toml -j $(TOP_THREADS) --only frozen -v --out $(ECO2_TRIAL)/signoff_frozen

# Picture of the ECO's top for runs/, the spares taken marked
runs/tseq_top_eco2.png: $(ECO2)/final.def $(ECO2)/spares_taken.txt $(ECO2)/changed_nets.txt scripts/spare_picture.py scripts/eco_picture.py
	python3 scripts/spare_picture.py --layout $(ECO2)/final.def --lef $(filter-out %tech_1x_201209.lef,$(G125_TOP_LEF)) \
	  --taken $(ECO2)/spares_taken.txt --changed $(ECO2)/changed_nets.txt --run '$(RUN_NAME)' -o $@

# Whole sign-off of the ECO's top, once the grade's tile has passed its own. Its frozen check reads
# the base's routed DEF.
.PHONY: signoff-eco2 early-eco2
$(ECO2)/signoff.stamp: $(ECO2)/synth.v $(ECO2)/final.def $(ECO2)/final.gds $(SPARES)/final.def \
    $(G125_TILE_VIEWS)/tseq_tile_TT.lib $(G125_TOP_CORNER_VIEWS) $(G125_TILE)/signoff.verdict $(ECO2)/src.stamp \
    $(SIGNOFF_SOURCES) $(wildcard constraints/g125/*.sdc) FORCE
	$(call stamp,$(SIGNOFF_FLAGS))

$(ECO2)/signoff.verdict: $(ECO2)/signoff.stamp $(G125_TILE)/signoff.verdict
	$(call signoff_run,signoff/tseq_top_eco2.toml,$(TOP_THREADS),$(ECO2)/signoff)

signoff-eco2: $(ECO2)/signoff.verdict

early-eco2: $(ECO2)/final.def $(ECO2_SRC)/applied.txt $(G125_TILE_VIEWS)/tseq_tile_TT.lib
	signoff run signoff/tseq_top_eco2.toml -j $(TOP_THREADS) --out $(ECO2)/signoff_early --early $(ECO2)/final.def

# The edit's changed nets into the ECO's frozen exceptions and its nets_rerouted bound
.PHONY: eco2-frozen-list
eco2-frozen-list: $(ECO2)/changed_nets.txt $(ECO2)/final.def $(SPARES)/final.def
	python3 scripts/eco2_frozen.py --changed $< --base $(SPARES)/final.def --layout $(ECO2)/final.def \
	  --config signoff/tseq_top_eco2.toml
