# ECO 1 layout: the edits on release 1.0's routed top, repair, route, fill and GDS
# Included by the Makefile after the rules of the ECO's difference, with ECO1 set.

ECO1_FLOW := flow/eco1/settings.tcl flow/top/settings.tcl
ECO1_EDITS := $(ECO1)/edits.txt
ECO1_ENV := TILE_VIEWS=$(TILE_VIEWS) ECO_EDITS=$(ECO1_EDITS) $(TOP_HOOKS)

.PHONY: eco1-edit eco1-repair eco1-route eco1-gds

eco1-edit: $(ECO1)/edit.odb
eco1-repair: $(ECO1)/repair.odb
eco1-route: $(ECO1)/final.def
eco1-gds: $(ECO1)/final.gds

# Edits and legal places for the new cells, every released cell held
$(ECO1)/edit.stamp: $(ECO1_EDITS) $(TOP)/final.odb flow/eco1/edit.tcl flow/eco1/gates.tcl $(ECO1_FLOW) flow/top/views.tcl \
    flow/common/read_views.tcl $(TOP_VIEWS) tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(ECO1)/edit.odb: $(ECO1)/edit.stamp
	$(call layout,flow/eco1/edit.tcl,$(ECO1)/edit.log,$(ECO1_ENV))

# Repair of the new and touched nets at the slow and fast corners together
$(ECO1)/repair.stamp: $(ECO1)/edit.odb $(ECO1_EDITS) flow/eco1/repair.tcl flow/eco1/gates.tcl $(ECO1_FLOW) \
    flow/top/corner_views.tcl flow/common/read_corners.tcl flow/common/stage_reports.tcl $(TOP_SDC) \
    $(TOP_CORNER_VIEWS) tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(ECO1)/repair.odb: $(ECO1)/repair.stamp
	$(call layout,flow/eco1/repair.tcl,$(ECO1)/repair.log,$(ECO1_ENV))

# Global and detailed route of the nets without a wire
$(ECO1)/route.stamp: $(ECO1)/repair.odb flow/eco1/route.tcl $(ECO1_FLOW) flow/top/corner_views.tcl \
    flow/common/read_corners.tcl flow/common/stage_reports.tcl $(TOP_SDC) $(TOP_CORNER_VIEWS) \
    tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(ECO1)/route.odb: $(ECO1)/route.stamp
	$(call layout,flow/eco1/route.tcl,$(ECO1)/route.log,$(ECO1_ENV))

# Fill, checks and the final database
$(ECO1)/final.stamp: $(ECO1)/route.odb flow/eco1/final.tcl $(ECO1_FLOW) flow/top/corner_views.tcl \
    flow/common/read_corners.tcl flow/common/stage_reports.tcl $(TOP_SDC) $(TOP_CORNER_VIEWS) \
    tools/hooks/estimates.tcl tools/tools.mk FORCE
	$(call stamp)

$(ECO1)/final.odb $(ECO1)/final.def &: $(ECO1)/final.stamp
	$(call layout,flow/eco1/final.tcl,$(ECO1)/final.log,$(ECO1_ENV))

# GDS as for release 1.0's top, from the ECO's routed DEF
$(ECO1)/final.gds: $(ECO1)/final.def $(TILE)/final.gds flow/common/stream_gds.py flow/top/merge_gds.py
	$(call stream_top,$@,$(TILE)/final.gds,$(ECO1)/gds.log,$(ECO1)/final.def)
