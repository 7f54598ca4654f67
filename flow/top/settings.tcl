# Top-level flow settings, by stage

# Design
set design tseq_top
set build build/tseq_top
set platform $::env(PLATFORM_DIR)
set tile_master tseq_tile
set tile_views $::env(TILE_VIEWS)
set sram_master fakeregfile_128x64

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
