# Timing view of the routed top at one corner, in a session of its own

source flow/top/settings.tcl
# The shipped top, release 1.0's unless make names another
if {[info exists ::env(HANDOFF_TOP)]} {
  set build $::env(HANDOFF_TOP)
}
set corners [list $corner]
source flow/top/corner_views.tcl

read_db $build/final.odb

# The clocks are propagated, so that every arc carries the top's own insertion delay
read_sdc constraints/handoff/tseq_top_views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

file mkdir build/handoff/tseq_top
write_timing_model -library_name tseq_top_$corner build/handoff/tseq_top/tseq_top_$corner.lib
