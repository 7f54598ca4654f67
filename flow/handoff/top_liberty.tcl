# Timing view of the routed top at one corner, in a session of its own

source flow/top/settings.tcl
# The shipped top, release 1.0's unless make names another, with the folder, file name and
# constraints of its views
if {[info exists ::env(HANDOFF_TOP)]} {
  set build $::env(HANDOFF_TOP)
}
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff/tseq_top"}]
set name [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : "tseq_top"}]
set views_sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "constraints/handoff/tseq_top_views.sdc"}]
set corners [list $corner]
source flow/top/corner_views.tcl

read_db $build/final.odb

# The clocks are propagated, so that every arc carries the top's own insertion delay
read_sdc $views_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

file mkdir $out
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
