# First ECO of the top: the released top's settings, with the ECO's own build folder

source flow/top/settings.tcl
set release $build
set build build/tseq_top_eco1

# Edits
set edits_file [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : "$build/edits.txt"}]

# Clock gates of the edits, held to the top's leaf limits
set gate_flop_limit $clock_leaf_fanout
set gate_flop_reach $clock_leaf_diameter
set gate_leaf_reach 15.0
