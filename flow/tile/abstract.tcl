# Tile abstract at one corner

# Each corner runs in a session of its own. With several corners loaded, the fast view would get
# the slow clock to output, which hides hold misses at the top.

source flow/tile/settings.tcl
source flow/common/read_views.tcl

read_db $build/$abstract_source.odb

# The clocks are propagated, so that every arc carries the tile's own insertion delay
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

file mkdir $build/abstract
write_timing_model -library_name tseq_tile_$corner $build/abstract/tseq_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/tseq_tile.lef
}
