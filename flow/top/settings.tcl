# Top-level flow settings, by stage

# Design
set design tseq_top
set build build/tseq_top
set func_sdc constraints/tseq_top_func.sdc
set platform $::env(PLATFORM_DIR)
set tile_master tseq_tile
set tile_views $::env(TILE_VIEWS)
set sram_master fakeregfile_128x64
set sram_instance u_record_ram.u_sram

# Views
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL* ICG* *_ASAP7_75t_R}

# Floorplan
set die_aspect 1.9
set die_margin 5.0
set tile_channel 10.0
set spine_least 20.0
set tile_halo 1.0
set channel_band 12.0
set tile_orientation R0
# The SRAM stands upright in its own strip east of column 3, with its pins on the west edge
# facing the record logic. A FinFET macro cannot be turned by 90 degrees, since its fins must
# run the kit's way.
set sram_strip 12.0
set sram_orientation R0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0

# Pins
set sample_pin_layers {M5 M7}
set north_pin_layer M5
set east_pin_layer M6
set west_pin_layer M4

# Power grid
set rail_width 0.018
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.7
set mesh_width 1.6
set mesh_pitch 6.0
set mesh_offset 1.0
set bump_pitch 50.0
set bump_pad 20.0
set bump_source_step 4.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60
set place_seed 1

# Clock tree
# Leaves of at most 24 registers within 15 um, as in the tile. The skew bound keeps the port
# registers near the mean arrival that the port budgets count from. At 30 ps the tree builder
# held the registers no closer and came out 60 ps later.
set clock_leaf_fanout 24
set clock_leaf_diameter 15
set clock_skew_limit 60
set clock_wire_layer M5
# The wrapper's x1 gate drove its branch with 160 ps of slew at SS, so every gate takes the x4
set clock_gate_cell ICGx4_ASAP7_75t_L
set sram_clock_buffer BUFx6f_ASAP7_75t_L
# Tile clock pins are delayed in steps of this buffer, at most this many, until the middle of
# the tiles' register arrivals stands this long after the top's mean at SS. The tiles' insertion
# shrinks more than the buffers do at FF, where they then meet the top's mean. A late tile also
# gives its gate's enable, its samples and the broadcast more time.
set tile_delay_cell BUFx2_ASAP7_75t_L
set tile_delay_limit 16
set tile_clock_offset 25

# Repair
# Setup and hold at both corners together, with the tile's hold margin
set repair_corners {SS FF}
set hold_margin 10
# Hold buffers come off an SRAM input whose setup slack is under 100 ps, down to a hold slack of
# 16 ps, since sign-off read the read enable 6 ps below the flow's global-route figure at FF
set hold_trim_setup 100
set hold_trim_floor 16

# Global route
set layer_adjustment 0.25
# Detailed routing starts only from a global route with at least this setup slack, in ps
set route_least_slack -20

# Fill, in each threshold's own implant
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# A speed grade's own settings, sourced last, replace these where it names them
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
