# Tile flow settings, by stage

set design tseq_tile
set build build/tseq_tile
set func_sdc constraints/tseq_tile_func.sdc
set views_sdc constraints/tseq_tile_views.sdc
set platform $::env(PLATFORM_DIR)

# Views
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL* ICG* *_ASAP7_75t_R}

# Floorplan
# The core is square and sized so that the scan netlist, what placement repair adds to it and the
# taps fill 62% of it. The growth comes from the last placed run.
set utilization 0.62
set repair_growth 1.04
set core_margin 1.08
set side_step 0.54
set site asap7sc7p5t

# Pins
set pin_layer_south_north M5
set pin_layer_west M4
set pin_edge_margin 2.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# Straps every 6 um, so that the tile keeps to its 0.8% share of the drop
set strap_pitch 6.0
set m5_strap {0.12 0.072}
set m6_strap {0.288 0.096}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Scan chains, walked in columns of this width
set scan_column 5.0

# Placement
set place_density 0.70

# Clock tree
# Leaf buffers drive at most 24 registers, which keeps the clock slew at the registers near 33 ps
# at SS. Skew is bounded, so that the port registers stay near the mean arrival that the port
# budgets count from.
set clock_leaf_fanout 24
set clock_skew_limit 25
set clock_wire_layer M5

# Repair
# Setup and hold are repaired together at both corners. The hold margin covers the few
# picoseconds by which flat timing across the top reads hold inside a block worse.
set repair_corners {SS FF}
set hold_margin 10

# Global route
set layer_adjustment 0.25
# Detailed routing starts only from a global route with at least this setup slack, in ps
set route_least_slack -20

# Fill
# Every row is filled in each threshold's own implant, after the detailed route
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Abstract
# The views come from the routed tile, with its clock tree propagated
set abstract_source final

# A speed grade's own settings, sourced last, replace these where it names them
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
