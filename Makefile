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

.PHONY: synth-tile floorplan-tile place-tile abstract-tile early-tile signoff-tile clean-tile

synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.def
place-tile: $(TILE)/place.def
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

$(TILE)/abstract.stamp: $(TILE)/place.odb flow/tile/abstract.tcl $(TILE_FLOW) $(TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

# One session a corner, the slow one writing the LEF too
$(TILE)/abstract/tseq_tile.lef $(TILE)/abstract/tseq_tile_SS.lib &: $(TILE)/abstract.stamp
	$(call layout,flow/tile/abstract.tcl,$(TILE)/abstract_SS.log,FLOW_CORNER=SS)

$(TILE)/abstract/tseq_tile_%.lib: $(TILE)/abstract.stamp
	$(call layout,flow/tile/abstract.tcl,$(TILE)/abstract_$*.log,FLOW_CORNER=$*)

early-tile: $(TILE)/place.def
	signoff run signoff/tseq_tile.toml -j $(THREADS) --out $(TILE)/signoff_early --early $(TILE)/place.def

# The whole run needs the routed tile, which the flow does not make yet
signoff-tile: $(TILE)/final.def
	signoff run signoff/tseq_tile.toml -j $(THREADS) --out $(TILE)/signoff

clean-tile:
	rm -rf $(TILE)

# Top
-include flow/top/top.mk

# Checks on every landing; the top's make file adds its own to CI_TARGETS
CI_TARGETS += ci-tile
.PHONY: ci-tile
ci-tile: place-tile abstract-tile
	signoff run signoff/tseq_tile.toml -j $(THREADS) --out $(TILE)/signoff_bench --only lock,design,bench
	signoff run signoff/tseq_tile.toml -j $(THREADS) --out $(TILE)/signoff_early --early $(TILE)/place.def

all: abstract-tile
ci: $(CI_TARGETS)
signoff: signoff-tile
