# Abstract of the routed top for chip integration

source flow/top/settings.tcl
# The shipped top, release 1.0's unless make names another, and the folder and file name of its views
if {[info exists ::env(HANDOFF_TOP)]} {
  set build $::env(HANDOFF_TOP)
}
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff/tseq_top"}]
set name [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : "tseq_top"}]

read_db $build/final.odb

file mkdir $out
write_abstract_lef -bloat_occupied_layers $out/$name.lef
