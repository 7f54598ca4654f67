# Synthesis of an ECO: the release's own script, with the operators built as an earlier run built
# them (SYNTH_LIKE), and this run's choices written for the next one

rename synthesize release_synthesize
proc synthesize {args} {
  if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend args -like $::env(SYNTH_LIKE)
  }
  release_synthesize {*}$args
  report_choices > $::env(SYNTH_OUT)/choices.txt
}

source [file join [file dirname [info script]] synth.tcl]
