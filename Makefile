# Kintail-TSEQ build. The tools' command lines are in tools/tools.mk.

include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all ci signoff FORCE
FORCE:

# Stamps
# A stage's stamp is a hash of its inputs' content, its settings and the tool versions. It is
# rewritten only when that hash changes, so a stage is redone when an input's content changes,
# never for a date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(TOOL_VERSIONS) $(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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

$(TILE)/final.gds: $(TILE)/final.def flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --top tseq_tile --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEF) --gds $(KIT_GDS) --out $@ > $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; exit 1; }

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
signoff-tile: $(TILE)/synth.v $(TILE)/final.def $(TILE)/final.gds
	signoff run signoff/tseq_tile.toml -j $(THREADS) --out $(TILE)/signoff

clean-tile:
	rm -rf $(TILE)

# Top
-include flow/top/top.mk

# Checks on every landing; the top's make file adds its own to CI_TARGETS
CI_TARGETS += ci-tile
.PHONY: ci-tile
ci-tile: route-tile abstract-tile
	signoff run signoff/tseq_tile.toml -j $(THREADS) --out $(TILE)/signoff_bench --only lock,design,bench
	signoff run signoff/tseq_tile.toml -j $(THREADS) --out $(TILE)/signoff_early --early $(TILE)/place.def

all: abstract-tile gds-tile
ci: $(CI_TARGETS)
signoff: signoff-tile
