# Abstract of the routed top for chip integration

source flow/top/settings.tcl

read_db $build/final.odb

file mkdir build/handoff/tseq_top
write_abstract_lef -bloat_occupied_layers build/handoff/tseq_top/tseq_top.lef
