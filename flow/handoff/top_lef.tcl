# Abstract of the routed top for chip integration

source flow/top/settings.tcl
# The shipped top, release 1.0's unless make names another
if {[info exists ::env(HANDOFF_TOP)]} {
  set build $::env(HANDOFF_TOP)
}

read_db $build/final.odb

file mkdir build/handoff/tseq_top
write_abstract_lef -bloat_occupied_layers build/handoff/tseq_top/tseq_top.lef
