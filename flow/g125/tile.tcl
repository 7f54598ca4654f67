# Tile of the 1.25 GHz grade: the 1.1 GHz grade's settings, sourced first, with these in their place

set build build/tseq_tile_g125
set func_sdc constraints/g125/tseq_tile_func.sdc
set views_sdc constraints/g125/tseq_tile_views.sdc

# The grade drops into the same die, so the tile keeps the 1.1 GHz grade's side
set fixed_side 70.74
