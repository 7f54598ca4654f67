# Layout of release 2.1, the power-recovered derivative: tseq_tile_lp and tseq_top_lp
# Included by the Makefile after release 2.1's source rule. The tile runs the tile's stages with
# the grade's settings and release 2.1's own in flow/lp/tile.tcl. The top is release 2.0's routed
# top with release 2.1's tiles, through the derivative's ECO and final stages with flow/lp/top.tcl
# sourced after the derivative's settings. Constraints are release 2.0's, by
# mode and clock, and both levels write their own folders, so that release 2.0's stay as make
# builds them.

LP_TILE_SDC := $(G125_TILE_SDC)
LP_TILE_ENV := FLOW_SETTINGS=flow/lp/tile.tcl
LP_TILE_FLOW := $(G125_TILE_FLOW) flow/lp/tile.tcl
LP_TILE_VIEWS := $(LP_TILE)/abstract
$(LP)/%: private THREADS := $(TOP_THREADS)

LP_SDC := $(Q256_SDC)
LP_MACRO_LIBS := $(LP_TILE_VIEWS)/tseq_tile_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
LP_TILE_FILES := $(LP_TILE_VIEWS)/tseq_tile.lef $(TILE_CORNERS:%=$(LP_TILE_VIEWS)/tseq_tile_%.lib) $(LP_TILE)/final.gds
LP_TILE_HASH = $(firstword $(shell sha256sum $(LP_TILE_FILES) | sha256sum))
LP_VIEWS := $(Q256_VIEWS)
LP_CORNER_VIEWS := $(LP_VIEWS)
LP_ENV := FLOW_SETTINGS=flow/lp/top.tcl TILE_VIEWS=$(LP_TILE_VIEWS) $(TOP_HOOKS)
LP_FLOW := $(Q256_FLOW) flow/lp/top.tcl
LP_TIMING := flow/top/corner_views.tcl flow/common/read_corners.tcl flow/common/stage_reports.tcl \
  $(LP_FLOW) $(LP_SDC) $(LP_CORNER_VIEWS) tools/hooks/estimates.tcl tools/tools.mk

.PHONY: picture-tile-lp synth-tile-lp place-tile-lp cts-tile-lp route-tile-lp abstract-tile-lp gds-tile-lp \
  synth-lp place-lp route-lp eco-lp gds-lp picture-lp early-lp \
  bump-sources-lp check-floorplan-lp slack-lp lp

cts-tile-lp: $(LP_TILE)/cts.odb
synth-lp: $(LP)/synth.v
place-lp: $(LP)/place.def
eco-lp: $(LP)/eco.odb
route-lp: $(LP)/final.def
gds-lp: $(LP)/final.gds
picture-lp: runs/tseq_top_lp.png
# Tile
synth-tile-lp: $(LP_TILE)/synth.v
place-tile-lp: $(LP_TILE)/place.def
route-tile-lp: $(LP_TILE)/final.def
gds-tile-lp: $(LP_TILE)/final.gds
abstract-tile-lp: $(LP_TILE_VIEWS)/tseq_tile.lef $(TILE_CORNERS:%=$(LP_TILE_VIEWS)/tseq_tile_%.lib)

# Synthesis of the tile for power as well as time: the breakdown puts most of the tile's power in
# its logic at full load, so synthesis reads the activity of the tile's ports in the bench's
# full-load run and weighs power at half the weight of area, at high effort, which keeps the area
# within the floorplan's utilization band
$(LP_TILE)/synth.stamp $(LP_TILE)/synth.v: private SYNTH_EFFORT := high
$(LP_TILE)/synth.stamp $(LP_TILE)/synth.v: private SYNTH_ACTIVITY := $(LP_TILE)/ports.vcd
$(LP_TILE)/synth.stamp $(LP_TILE)/synth.v: private SYNTH_ACTIVITY_SCOPE := tile_port_dump/bench/dut/u_tile_0
$(LP_TILE)/synth.stamp $(LP_TILE)/synth.v: private SYNTH_POWER := 0.5

$(LP_TILE)/synth.stamp: $(LP)/src.stamp $(LP_SRC)/applied.txt $(LP_TILE)/ports.vcd constraints/g125/tseq_tile_func.sdc \
    constraints/g125/tseq_tile_ports.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_ACTIVITY_SCOPE) $(SYNTH_POWER))

$(LP_TILE)/synth.v: $(LP_TILE)/synth.stamp
	$(call synthesize,tseq_tile,$(LP_TILE_RTL),constraints/g125/tseq_tile_func.sdc,$@,$(LP_TILE)/synth,,,)

$(LP_TILE)/floorplan.stamp: $(LP_TILE)/synth.v flow/tile/floorplan.tcl $(LP_TILE_FLOW) $(LP_TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(LP_TILE)/floorplan.odb $(LP_TILE)/floorplan.def &: $(LP_TILE)/floorplan.stamp
	$(call layout,flow/tile/floorplan.tcl,$(LP_TILE)/floorplan.log,$(LP_TILE_ENV))

$(LP_TILE)/place.stamp: $(LP_TILE)/floorplan.odb flow/tile/place.tcl $(LP_TILE_FLOW) $(LP_TILE_SDC) \
    tools/hooks/place_report.tcl tools/tools.mk FORCE
	$(call stamp)

$(LP_TILE)/place.odb $(LP_TILE)/place.def &: $(LP_TILE)/place.stamp
	$(call layout,flow/tile/place.tcl,$(LP_TILE)/place.log,$(LP_TILE_ENV))

$(LP_TILE)/cts.stamp: $(LP_TILE)/place.odb flow/tile/cts.tcl $(LP_TILE_FLOW) $(LP_TILE_SDC) \
    tools/hooks/cts_skew.tcl tools/tools.mk FORCE
	$(call stamp)

$(LP_TILE)/cts.odb: $(LP_TILE)/cts.stamp
	$(call layout,flow/tile/cts.tcl,$(LP_TILE)/cts.log,$(LP_TILE_ENV))

$(LP_TILE)/grt.stamp: $(LP_TILE)/cts.odb flow/tile/global_route.tcl $(LP_TILE_FLOW) $(LP_TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(LP_TILE)/grt.odb: $(LP_TILE)/grt.stamp
	$(call layout,flow/tile/global_route.tcl,$(LP_TILE)/grt.log,$(LP_TILE_ENV))

$(LP_TILE)/route.stamp: $(LP_TILE)/grt.odb flow/tile/detail_route.tcl $(LP_TILE_FLOW) $(LP_TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(LP_TILE)/route.odb: $(LP_TILE)/route.stamp
	$(call layout,flow/tile/detail_route.tcl,$(LP_TILE)/route.log,$(LP_TILE_ENV))

$(LP_TILE)/final.stamp: $(LP_TILE)/route.odb flow/tile/final.tcl $(LP_TILE_FLOW) $(LP_TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(LP_TILE)/final.odb $(LP_TILE)/final.def &: $(LP_TILE)/final.stamp
	$(call layout,flow/tile/final.tcl,$(LP_TILE)/final.log,$(LP_TILE_ENV))

$(LP_TILE)/final.gds: $(LP_TILE)/final.def flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(LP_TILE)/final.def --top tseq_tile \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEF) --gds $(KIT_GDS) --out $@ > $(LP_TILE)/gds.log 2>&1 \
	  || { tail -20 $(LP_TILE)/gds.log; exit 1; }

picture-tile-lp: runs/tseq_tile_lp.png
runs/tseq_tile_lp.png: $(LP_TILE)/tseq_tile.png
	cp $< $@

$(LP_TILE)/tseq_tile.png: $(LP_TILE)/final.def flow/tile/picture.tcl flow/lp/tile.tcl
	QT_QPA_PLATFORM=offscreen $(LP_TILE_ENV) openroad -no_init -no_splash -exit flow/tile/picture.tcl \
	  > $(LP_TILE)/picture.log 2>&1 || { tail -20 $(LP_TILE)/picture.log; exit 1; }

$(LP_TILE)/abstract.stamp: $(LP_TILE)/final.odb flow/tile/abstract.tcl $(LP_TILE_FLOW) $(LP_TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(LP_TILE_VIEWS)/tseq_tile.lef $(LP_TILE_VIEWS)/tseq_tile_SS.lib &: $(LP_TILE)/abstract.stamp
	$(call layout,flow/tile/abstract.tcl,$(LP_TILE)/abstract_SS.log,$(LP_TILE_ENV) FLOW_CORNER=SS)

$(LP_TILE_VIEWS)/tseq_tile_%.lib: $(LP_TILE)/abstract.stamp
	$(call layout,flow/tile/abstract.tcl,$(LP_TILE)/abstract_$*.log,$(LP_TILE_ENV) FLOW_CORNER=$*)


# The top's own layout is release 2.0's. Release 2.1's tile has release 2.0's abstract, byte for
# byte (the floorplan check and the LEF compare hold it so), and the top's RTL is release 2.0's, so
# the top keeps release 2.0's netlist, placement, clock trunk and routes: its clock arrival, pins,
# banks and bumps stay where the chip was closed against them. Only the timing through the tiles
# changes, which the ECO stage below takes up with release 2.1's tile views. Release 2.0's routed
# top after its own ECO stage is the start.
$(LP)/synth.v: $(Q256)/synth.v
	@mkdir -p $(@D)
	rm -rf $(LP)/synth
	cp -r $(Q256)/synth $(LP)/synth
	cp $< $@

$(LP)/place.def: $(Q256)/place.def
	@mkdir -p $(@D)
	cp $< $@

$(LP)/bump_sources.toml: $(Q256)/bump_sources.toml
	@mkdir -p $(@D)
	cp $< $@

$(LP)/route.stamp: $(Q256)/eco.odb FORCE
	$(call stamp)

$(LP)/route.odb: $(LP)/route.stamp
	mkdir -p $(LP)/reports
	cp $(Q256)/reports/route_drc.rpt $(LP)/reports/route_drc.rpt
	cp $(Q256)/eco.odb $@

# Threshold swaps on the routed database, for the ends that only the extracted routes leave short
$(LP)/eco.stamp: $(LP)/route.odb flow/q256/eco.tcl $(LP_TIMING) $(LP_TILE_FILES) FORCE
	$(call stamp,$(LP_TILE_HASH))

$(LP)/eco.odb: $(LP)/eco.stamp
	$(call layout,flow/q256/eco.tcl,$(LP)/eco.log,$(LP_ENV))

# Fill, checks and the final database, from the ECO's database
$(LP)/final.stamp: $(LP)/eco.odb flow/q256/final.tcl $(LP_TIMING) FORCE
	$(call stamp,$(LP_TILE_HASH))

$(LP)/final.odb $(LP)/final.def &: $(LP)/final.stamp
	$(call layout,flow/q256/final.tcl,$(LP)/final.log,$(LP_ENV))

# GDS: the kit's cells into the routed DEF, then the grade's routed tile into its eight places.
# The kit ships no layout of the banks, so they stay black boxes, as the register file did.
LP_LEF := $(KIT_LEF) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(LP_TILE_VIEWS)/tseq_tile.lef

$(LP)/final.gds: $(LP)/final.def flow/common/stream_gds.py flow/top/merge_gds.py
	$(call stream_top,$@,$(LP_TILE)/final.gds,$(LP)/gds.log,$(LP)/final.def,$(LP_LEF),fakeram7_128x64)

# Layout picture for runs/
runs/tseq_top_lp.png: $(LP)/final.def flow/top/picture.tcl $(LP_FLOW)
	QT_QPA_PLATFORM=offscreen $(LP_ENV) openroad -no_init -no_splash -exit flow/top/picture.tcl \
	  > $(LP)/picture.log 2>&1 || { tail -20 $(LP)/picture.log; exit 1; }
	cp $(LP)/tseq_top.png $@

# Bump sources of the derivative's grid into its layout configuration
bump-sources-lp: $(LP)/bump_sources.toml
	python3 scripts/check_floorplan.py --write-sources --sources $< --layout signoff/tseq_top_lp.layout.toml

# Sign-off's early checks on the placed top, and its slack and electrical checks on the routed one
early-lp: $(LP)/place.def $(LP_SRC)/applied.txt
	signoff run signoff/tseq_top_lp.toml -j $(TOP_THREADS) --out $(LP)/signoff_early --early $(LP)/place.def

slack-lp: $(LP)/final.def $(LP)/synth.v $(LP_SRC)/applied.txt
	signoff run signoff/tseq_top_lp.toml --only slack,electrical -j $(TOP_THREADS) --out $(LP)/signoff_slack

# Floorplan and scan targets of the derivative's placed top, with the grade's tile, and the faults
# that the check must catch on it
LP_CHECK := python3 scripts/check_floorplan.py --tile-def $(LP_TILE)/place.def \
  --tile-lef $(LP_TILE_VIEWS)/tseq_tile.lef --tile-settings flow/tile/settings.tcl flow/g125/tile.tcl flow/lp/tile.tcl \
  --top-def $(LP)/place.def --top-settings flow/top/settings.tcl flow/g125/top.tcl flow/spares/top.tcl flow/q256/top.tcl flow/lp/top.tcl \
  --sources $(LP)/bump_sources.toml --layout signoff/tseq_top_lp.layout.toml \
  --package $(LP_SRC)/rtl/common/tseq_pkg.sv --limits signoff/tseq_top_lp.limits.toml

check-floorplan: check-floorplan-lp
check-floorplan-lp: $(LP)/place.def $(LP)/bump_sources.toml $(LP_SRC)/applied.txt
	$(LP_CHECK)
	$(foreach faults,tests/cases/floorplan_faults_g125.tsv tests/cases/floorplan_faults_spares.tsv \
	  tests/cases/floorplan_faults_q256.tsv tests/cases/floorplan_faults_lp.tsv,$(LP_CHECK) --faults $(faults) &&) true

# Clock arrival at the top's, the ports', the banks' and the tiles' registers, one session a corner
$(LP)/reports/%_clock_balance_SS.txt $(LP)/reports/%_clock_balance_FF.txt: $(LP)/%.odb \
    flow/q256/clock_report.tcl flow/top/clock_procs.tcl tools/hooks/estimates.tcl $(LP_FLOW)
	$(call layout,flow/q256/clock_report.tcl,$(LP)/clock_report_$*_SS.log,$(LP_ENV) CLOCK_STAGE=$* FLOW_CORNER=SS)
	$(call layout,flow/q256/clock_report.tcl,$(LP)/clock_report_$*_FF.log,$(LP_ENV) CLOCK_STAGE=$* FLOW_CORNER=FF)

lp: $(LP_TILE)/final.gds abstract-tile-lp $(LP)/final.gds

# Whole sign-off of release 2.1's tile, then of its top, whose levels check reads the tile's report
.PHONY: signoff-tile-lp signoff-lp early-tile-lp
$(LP_TILE)/signoff.stamp: $(LP_TILE)/synth.v $(LP_TILE)/final.def $(LP_TILE)/final.gds $(LP)/src.stamp $(LP_SRC)/applied.txt \
    $(SIGNOFF_SOURCES) $(LP_OWN) $(LP_TILE_SDC) FORCE
	$(call stamp,$(SIGNOFF_FLAGS))

$(LP_TILE)/signoff.verdict: $(LP_TILE)/signoff.stamp
	$(call signoff_run,signoff/tseq_tile_lp.toml,$(THREADS),$(LP_TILE)/signoff)

$(LP)/signoff.stamp: $(LP)/synth.v $(LP)/final.def $(LP)/final.gds $(LP_TILE_VIEWS)/tseq_tile_TT.lib $(LP_CORNER_VIEWS) \
    $(LP_SDC) $(LP_TILE)/signoff.verdict $(LP)/src.stamp $(SIGNOFF_SOURCES) $(LP_OWN) FORCE
	$(call stamp,$(SIGNOFF_FLAGS))

$(LP)/signoff.verdict: $(LP)/signoff.stamp $(LP_TILE)/signoff.verdict
	$(call signoff_run,signoff/tseq_top_lp.toml,$(TOP_THREADS),$(LP)/signoff)

signoff-tile-lp: $(LP_TILE)/signoff.verdict
signoff-lp: $(LP)/signoff.verdict

early-tile-lp: $(LP_TILE)/place.def $(LP_SRC)/applied.txt
	signoff run signoff/tseq_tile_lp.toml -j $(THREADS) --out $(LP_TILE)/signoff_early --early $(LP_TILE)/place.def

# Release 2.1 drops into release 2.0's place: the top's LEF abstract against release 2.0's for
# size and pins, each written from its routed top as the hand-off writes it. The check must fail
# on a copy of release 2.0's abstract with one pin moved.
LEF_COMPARE := build/lef_compare
.PHONY: check-lef-lp
check-lef-lp: $(LP)/final.odb $(Q256)/final.odb flow/handoff/top_lef.tcl scripts/lef_compare.py tests/cases/lef_moved_pin.sed
	$(call layout,flow/handoff/top_lef.tcl,$(LEF_COMPARE)/tseq_top_q256.log,FLOW_SETTINGS=flow/q256/top.tcl \
	  TILE_VIEWS=$(G125_TILE_VIEWS) HANDOFF_TOP=$(Q256) HANDOFF_OUT=$(LEF_COMPARE) HANDOFF_NAME=tseq_top_q256)
	$(call layout,flow/handoff/top_lef.tcl,$(LEF_COMPARE)/tseq_top_lp.log,FLOW_SETTINGS=flow/lp/top.tcl \
	  TILE_VIEWS=$(LP_TILE_VIEWS) HANDOFF_TOP=$(LP) HANDOFF_OUT=$(LEF_COMPARE) HANDOFF_NAME=tseq_top_lp)
	sed -f tests/cases/lef_moved_pin.sed $(LEF_COMPARE)/tseq_top_q256.lef > $(LEF_COMPARE)/moved_pin.lef
	@if python3 scripts/lef_compare.py --name lef_compare_fault --reference $(LEF_COMPARE)/tseq_top_q256.lef \
	    --lef $(LEF_COMPARE)/moved_pin.lef > $(LEF_COMPARE)/fault.txt; then \
	  cat $(LEF_COMPARE)/fault.txt; echo "FAIL lef_compare: a moved pin was not seen"; exit 1; fi
	@grep -q "pin rec_valid: shapes" $(LEF_COMPARE)/fault.txt || { cat $(LEF_COMPARE)/fault.txt; \
	  echo "FAIL lef_compare: the moved pin failed otherwise"; exit 1; }
	@echo "fault case: $$(cat $(LEF_COMPARE)/fault.txt)"
	python3 scripts/lef_compare.py --reference $(LEF_COMPARE)/tseq_top_q256.lef --lef $(LEF_COMPARE)/tseq_top_lp.lef

# The test whose activity the tile's synthesis reads: the ports of tile copy 0 over the power
# window of the bench's full-load run on release 2.1's RTL. A first run gives the window,
# a second with the same seed dumps it, as in the own power check.
LP_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  designs/tseq_top_lp.json)
$(LP_TILE)/ports.vcd: $(LP_SRC)/applied.txt scripts/tile_port_dump.sv designs/tseq_top_lp.json
	mkdir -p $(LP_TILE)/ports
	cd $(LP_SRC) && $(call simulate,tb/tseq_tb.f,tseq_tb,1,+test=workload +period_ns=$(LP_PERIOD_NS)) \
	  > $(CURDIR)/$(LP_TILE)/ports/bench.log 2>&1
	@test "$$(tail -1 $(LP_TILE)/ports/bench.log)" = "BENCH PASS" || { tail -5 $(LP_TILE)/ports/bench.log; exit 1; }
	{ cat $(LP_SRC)/tb/tseq_tb.f; echo $(CURDIR)/scripts/tile_port_dump.sv; } > $(LP_TILE)/ports/files.f
	cd $(LP_SRC) && $(call simulate,$(CURDIR)/$(LP_TILE)/ports/files.f,tile_port_dump,1,+test=workload \
	  +period_ns=$(LP_PERIOD_NS) $$(sed -n 's/^FIGURE power_\(from\|to\)_ns \(.*\)$$/+dump_\1_ns=\2/p' \
	  $(CURDIR)/$(LP_TILE)/ports/bench.log) +dump_file=$(CURDIR)/$@.new) > $(CURDIR)/$(LP_TILE)/ports/dump.log 2>&1
	@grep -q "^PORT_DUMP window" $(LP_TILE)/ports/dump.log || { tail -5 $(LP_TILE)/ports/dump.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# A quick estimate of one tile's power while judging a lever, outside every release step: the
# own power check with release 2.1's tile netlist and parasitics in the top's RTL, so that only the
# eight tile copies are counted. It reads the tile of QUICK_TILE (release 2.1's by default).
QUICK_TILE ?= $(LP_TILE)
QUICK := $(QUICK_TILE)/quick_power
.PHONY: quick-tile-power
quick-tile-power: $(QUICK_TILE)/final.odb $(LP_SRC)/applied.txt
	rm -rf $(QUICK)
	$(call export_views,$(QUICK_TILE)/final.odb,$(QUICK)/views/tseq_tile,1)
	echo $(QUICK_TILE)/final.odb > $(QUICK)/views/tseq_tile/source.txt
	CHECKS_FOLDER=$(QUICK) python3 scripts/power_ratio.py --name power_ratio --design designs/tseq_top_lp.json \
	  --limits signoff/tseq_top_lp.limits.toml --views $(QUICK)/views --models $(LP_SRC)/macros/fakeram7_128x64.sv \
	  --simulate '$(CHECK_BENCH_SIM)' --timer '$(CHECK_POWER)' --sram fakeram7_128x64 --keep-instances; \
	  grep -h "split of\|tiles only" $(QUICK)/power_ratio/power.txt

# Release 2.1 keeps release 2.0's clock arrival at the top's registers (the architecture's row 40):
# each corner's timing view of the top, written as the hand-off writes it, against release 2.0's,
# by the clock-to-output arcs of each clock's outputs, within 10 ps. The check must fail on
# release 2.0's fast view taken as the slow one.
ARRIVAL := build/arrival
.PHONY: check-arrival-lp
check-arrival-lp: $(LP)/final.odb $(Q256)/final.odb flow/handoff/top_liberty.tcl scripts/liberty_arrival.py
	$(foreach corner,SS TT FF,$(call layout,flow/handoff/top_liberty.tcl,$(ARRIVAL)/tseq_top_q256_$(corner).log,\
	  FLOW_SETTINGS=flow/q256/top.tcl TILE_VIEWS=$(G125_TILE_VIEWS) HANDOFF_TOP=$(Q256) HANDOFF_OUT=$(ARRIVAL) \
	  HANDOFF_NAME=tseq_top_q256 HANDOFF_SDC=constraints/handoff/tseq_top_q256_views.sdc FLOW_CORNER=$(corner)) && \
	  $(call layout,flow/handoff/top_liberty.tcl,$(ARRIVAL)/tseq_top_lp_$(corner).log,\
	  FLOW_SETTINGS=flow/lp/top.tcl TILE_VIEWS=$(LP_TILE_VIEWS) HANDOFF_TOP=$(LP) HANDOFF_OUT=$(ARRIVAL) \
	  HANDOFF_NAME=tseq_top_lp HANDOFF_SDC=constraints/handoff/tseq_top_q256_views.sdc FLOW_CORNER=$(corner)) &&) true
	@if python3 scripts/liberty_arrival.py --name liberty_arrival_fault --unit-ps 1 --clocks clk hclk \
	    --reference $(ARRIVAL)/tseq_top_q256_SS.lib --view $(ARRIVAL)/tseq_top_q256_FF.lib > $(ARRIVAL)/fault.txt; then \
	  cat $(ARRIVAL)/fault.txt; echo "FAIL liberty_arrival: the fast view was not seen to differ"; exit 1; fi
	@echo "fault case: $$(cat $(ARRIVAL)/fault.txt)"
	$(foreach corner,SS TT FF,python3 scripts/liberty_arrival.py --name liberty_arrival_$(corner) --unit-ps 1 \
	  --clocks clk hclk --reference $(ARRIVAL)/tseq_top_q256_$(corner).lib --view $(ARRIVAL)/tseq_top_lp_$(corner).lib &&) true
